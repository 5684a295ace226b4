#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of a netlist in which the D pin of the ENABLE register is taken from
# the output of the lite_clk reset synchronizer's second stage, which the raw
# reset clears asynchronously.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()


def instance(prefix):
    found = re.search(r"^\s*\w+\s+\\" + re.escape(prefix) + r"\S*\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        sys.exit(f"{source} has no instance {prefix}")
    return found


stage = instance("u_lite_reset.sync_n")
output = re.search(r"\.QN?\(([^)]*)\)", stage.group(1)).group(1)
enable = instance("u_lite_regs.enable")
data = re.search(r"\.D\(([^)]*)\)", enable.group(1))
start = enable.start(1) + data.start(1)
end = enable.start(1) + data.end(1)
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text[:start] + output + text[end:])
print(f"{target}: D of u_lite_regs.enable now on {output} (was {data.group(1)})")
