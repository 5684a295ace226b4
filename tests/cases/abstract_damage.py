#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of the top's LEF with three faults: clk's pin on M4 instead of M5,
# no obstruction on M3, and the VSS straps on M8.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
changes = [
    (r"(  PIN clk\n(?:.*\n)*?      LAYER )M5( ;)", r"\1M4\2"),
    (r"    LAYER M3 ;\n     RECT [^\n]*\n", ""),
    (r"(  PIN VSS\n(?:.*\n)*?      LAYER )M9( ;)", r"\1M8\2"),
]
for pattern, replacement in changes:
    text, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        sys.exit(f"{source} has nothing that matches {pattern!r}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"{target}: clk on M4, no M3 obstruction, VSS on M8")
