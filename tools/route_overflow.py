#!/usr/bin/env python3
"""Reads the overflow of every global route in a layout stage's log."""
import re
import sys

TABLE = "[INFO GRT-0096] Final congestion report:"
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
ROUND = re.compile(r"\[INFO GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.")
FREE = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.")


def fail(message):
    print(f"route overflow: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: route_overflow.py LOG REPORT")
    log, report = sys.argv[1], sys.argv[2]
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")

    # Each global route prints its table once; the rounds before it tell
    # how many edges lack real tracks, not only adjusted capacity.
    routes = []
    short = None
    for number, line in enumerate(lines):
        found = ROUND.search(line)
        if found:
            short = int(found.group(3))
        elif FREE.search(line):
            short = 0
        if line.strip() != TABLE:
            continue
        total = next((text for text in lines[number + 1:number + 20] if text.startswith("Total")), None)
        if total is None:
            fail(f"{log}:{number + 1}: congestion report without a Total line")
        parsed = TOTAL.match(total)
        if not parsed:
            fail(f"{log}: unparsed Total line: {total!r}")
        routes.append((int(parsed.group(3)), 0 if short is None else short))
        short = None

    if not routes:
        fail(f"no congestion report in {log}; global_route must run with -verbose")
    with open(report, "w") as out:
        for index, (overflow, lacking) in enumerate(routes, start=1):
            out.write(f"global_route {index}: overflow {overflow} tracks over the adjusted capacity, "
                      f"{lacking} edges short of tracks\n")
    first, last = routes[0], routes[-1]
    print(f"route overflow: first {first[0]}, last {last[0]} tracks over the adjusted capacity; "
          f"{last[1]} edges short of tracks before detailed routing")
    if last[1]:
        fail(f"{last[1]} gcell edges lack tracks before detailed routing")


if __name__ == "__main__":
    main()
