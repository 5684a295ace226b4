#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of the top's DEF in which u_bank1 stands 6.4 um (100 M7 tracks)
# further east, so the channel west of it is 6.4 um wider than placed.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
pattern = re.compile(r"(- u_bank1 tl1_bank \+ (?:FIXED|PLACED) \( )(-?\d+)( )")
if not pattern.search(text):
    sys.exit(f"{source} has no placed u_bank1")
text = pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + round(6.4 * units)}{m.group(3)}", text, count=1)
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"{target}: u_bank1 moved 6.4 um east")
