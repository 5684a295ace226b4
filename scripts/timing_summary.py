#!/usr/bin/env python3
import argparse
import csv
import sys

LEVELS = ["tl1_bank", "erne_tl1", "flat"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]


def read_rows(paths):
    rows = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["scope"] != "all":
                    continue
                key = (row["level"], row["mode"], row["corner"], row["check"])
                if key in rows:
                    sys.exit(f"timing summary: {' '.join(key)} appears twice")
                rows[key] = row
    return rows


def ps(value):
    return "-" if value == "-" else f"{float(value):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", help="first line, such as the speed grade and its periods")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    rows = read_rows(args.tables)
    header = ["Level", "Mode", "Corner", "Check", "WNS (ps)", "TNS (ps)", "Failing endpoints", "Endpoints"]
    lines = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    row = rows.pop((level, mode, corner, check), None)
                    if row is None:
                        continue
                    lines.append([level, mode, corner, check, ps(row["wns_ps"]), ps(row["tns_ps"]),
                                  row["failing"], row["endpoints"]])
    if rows:
        sys.exit(f"timing summary: unknown sessions {sorted(rows)}")
    if not lines:
        sys.exit("timing summary: no sessions")

    widths = [max(len(str(line[column])) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as out:
        if args.title:
            out.write(args.title + "\n\n")
        out.write("Worst slack over all endpoints of each timer session, on the final netlists with\n")
        out.write("sign-off's parasitics. TNS sums the worst slack of each failing endpoint.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for line in lines:
            cells = [str(text).rjust(width) if column >= 4 else str(text).ljust(width)
                     for column, (text, width) in enumerate(zip(line, widths))]
            out.write("  ".join(cells).rstrip() + "\n")
        out.write(rule + "\n")


if __name__ == "__main__":
    main()
