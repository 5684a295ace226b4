#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of a hand-off SDC in which one input port (m_axi_arready by default)
# arrives 100 ps later than its group's -max delay, on a line of its own.
source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "m_axi_arready"

# Commands may run over several lines inside their braces.
commands = []
for line in Path(source).read_text().splitlines():
    if commands and commands[-1].count("{") > commands[-1].count("}"):
        commands[-1] += "\n" + line
    else:
        commands.append(line)

pattern = re.compile(r"^(set_input_delay .* -max )(\S+)( \[get_ports \{)([^}]*)(\}\])$", re.S)
for index, command in enumerate(commands):
    match = pattern.match(command)
    if not match or port not in match.group(4).split():
        continue
    others = [name for name in match.group(4).split() if name != port]
    if not others:
        sys.exit(f"{source}: {port} has a delay of its own")
    delay = float(match.group(2)) + 100
    commands[index] = f"{match.group(1)}{match.group(2)}{match.group(3)}{' '.join(others)}{match.group(5)}"
    commands.insert(index + 1, f"{match.group(1)}{delay:g}{match.group(3)}{port}{match.group(5)}")
    break
else:
    sys.exit(f"{source} has no -max input delay on {port}")

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text("\n".join(commands) + "\n")
print(f"{target}: {port} arrives at {delay:g} ps")
