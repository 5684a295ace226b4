#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of a netlist with supplies in which the first data RAM has lost its
# VSS connection.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
pattern = re.compile(r"(fakeram7_64x256 [^;]*?)\.VSS\(VSS\),\s*")
text, count = pattern.subn(r"\1", text, count=1)
if count != 1:
    sys.exit(f"{source} has no RAM with a VSS connection")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"{target}: the first fakeram7_64x256 has no VSS connection")
