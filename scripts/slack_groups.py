#!/usr/bin/env python3
"""Groups the endpoints of a sign-off timing run by the paths they end.

Reads the per-endpoint slack table (sta.tsv) that a sign-off timing run
leaves for one mode and corner, and prints, for each group of paths, the
number of endpoints, the worst slack, how many lie within --near ps of
failing, and the worst path's start and end. The groups follow the
interfaces of the specification: the AXI4 read port's inputs into the miss
arbiter, partition crossings, quad ports, the through bus, and the level's
own register paths.

    scripts/slack_groups.py --table build/signoff/erne_tl1_1100/timing/func/SS/sta.tsv --check setup
"""
import argparse
import re
import sys

GROUPS = [
    ("AXI4 read inputs into the miss arbiter", lambda s, e: s.startswith("m_axi_") and e.startswith("u_miss_arb")),
    ("AXI4 read port, other", lambda s, e: s.startswith("m_axi_") or e.startswith("m_axi_")),
    ("scan ports", lambda s, e: s.startswith("scan_") or e.startswith("scan_") or "/scan_" in s or "/scan_" in e),
    ("quad ports", lambda s, e: s.startswith("quad_") or e.startswith("quad_")),
    ("through bus", lambda s, e: s.startswith("ldst_") or e.startswith("ldst_")),
    ("AXI4-Lite port", lambda s, e: s.startswith("s_axil_") or e.startswith("s_axil_")),
    ("partition crossings", lambda s, e: bool(re.match(r"u_bank\d+/", s) or re.match(r"u_bank\d+/", e))),
    ("ports of the level", lambda s, e: "/" not in s or "/" not in e),
    ("own register paths", lambda s, e: True),
]


def group_of(start, end):
    for name, test in GROUPS:
        if test(start, end):
            return name
    return "own register paths"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="sta.tsv of one mode and corner")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--near", type=float, default=10.0, help="ps counted as near failing")
    parser.add_argument("--rst", action="store_true", help="print an RST table")
    args = parser.parse_args()

    kinds = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}
    bound, checks = kinds[args.check]
    found = {}
    rows = 0
    try:
        handle = open(args.table)
    except OSError as error:
        print(f"FAULT {error}")
        return 1
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                print(f"FAULT unparsed slack row: {line.strip()}")
                return 1
            if fields[1] != bound or fields[2] not in checks:
                continue
            slack_ps = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            group = group_of(start, end)
            entry = found.setdefault(group, {"count": 0, "near": 0, "worst": None})
            entry["count"] += 1
            rows += 1
            if slack_ps < args.near:
                entry["near"] += 1
            if entry["worst"] is None or slack_ps < entry["worst"][0]:
                entry["worst"] = (slack_ps, start, end)
    if not rows:
        print(f"FAULT {args.table}: no {args.check} slack rows")
        return 1

    order = [name for name, _ in GROUPS if name in found]
    if args.rst:
        head = ("group", "endpoints", f"within {args.near:g} ps", "worst (ps)", "worst path")
        lines = [(n, str(found[n]["count"]), str(found[n]["near"]), f"{found[n]['worst'][0]:+.1f}",
                  f"{found[n]['worst'][1]} to {found[n]['worst'][2]}") for n in order]
        widths = [max(len(row[i]) for row in [head] + lines) for i in range(5)]
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
        print(rule)
        for row in lines:
            print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
        print(rule)
    else:
        for name in order:
            entry = found[name]
            slack_ps, start, end = entry["worst"]
            print(f"{name:40s} {entry['count']:6d} endpoints, {entry['near']:5d} within {args.near:g} ps, "
                  f"worst {slack_ps:+7.1f} ps: {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
