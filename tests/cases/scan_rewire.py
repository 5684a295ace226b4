#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of a netlist in which the scan input of its first scan flop is taken
# from the QN output of the scan flop halfway down the file instead.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
flops = list(re.finditer(r"^\s*SDFH\w+\s+\\?\S+\s*\((.*?)\);", text, re.S | re.M))
if len(flops) < 2:
    sys.exit(f"{source} holds fewer than two scan flops")
first, middle = flops[0], flops[len(flops) // 2]
qn = re.search(r"\.QN\(([^)]*)\)", middle.group(1)).group(1)
si = re.search(r"\.SI\(([^)]*)\)", first.group(1))
start = first.start(1) + si.start(1)
end = first.start(1) + si.end(1)
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text[:start] + qn + text[end:])
print(f"{target}: SI of the first scan flop now on {qn} (was {si.group(1)})")
