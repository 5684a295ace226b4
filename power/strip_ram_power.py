#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def strip(text):
    out = []
    depth_skip = 0
    removed = 0
    lines = text.splitlines(keepends=True)
    for line in lines:
        if depth_skip:
            depth_skip += line.count("{") - line.count("}")
            continue
        if re.match(r"\s*internal_power\s*\(", line):
            depth_skip = line.count("{") - line.count("}")
            removed += 1
            continue
        if re.match(r"\s*cell_leakage_power\s*:", line):
            line = re.sub(r":\s*[-0-9.eE+]+", ": 0.0", line)
            removed += 1
        out.append(line)
    if depth_skip:
        raise SystemExit("unbalanced braces in an internal_power group")
    return "".join(out), removed


# RAM power is counted as a fixed figure per active macro, so the kit's
# clock-pin energy and leakage are removed to avoid counting them twice.
def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_ram_power.py OUT_DIR LIB...")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        text, removed = strip(source.read_text())
        if removed == 0:
            raise SystemExit(f"{source}: no internal power or leakage found")
        if "internal_power" in text or re.search(r"cell_leakage_power\s*:\s*[1-9]", text):
            raise SystemExit(f"{source}: power left after stripping")
        (out_dir / source.name).write_text(text)
        print(f"{source.name}: {removed} power entries removed")


if __name__ == "__main__":
    main()
