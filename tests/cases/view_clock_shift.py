#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Copies a timing view with every value of the clk pin's min and max clock
# tree paths 5 ps later.
SHIFT_PS = 5.0


def shift(match):
    values = ",".join(f"{float(value) + SHIFT_PS:g}" for value in match.group(1).split(","))
    return f'values("{values}")'


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    start = text.find('pin("clk") {')
    if start < 0:
        sys.exit(f"{source} has no pin clk")
    end = text.find("pin(", start + 1)
    groups = text[start:end].split("timing()")
    count = 0
    for at, group in enumerate(groups):
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group):
            groups[at], found = re.subn(r'values\("([^"]+)"\)', shift, group)
            count += found
    if count != 4:
        sys.exit(f"{source}: {count} clock tree path tables at clk, not 4")
    shifted = "timing()".join(groups)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:start] + shifted + text[end:])
    print(f"{target}: clk clock tree paths {SHIFT_PS:+g} ps")


if __name__ == "__main__":
    main()
