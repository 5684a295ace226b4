#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
ROWS = [
    ("rams", "RAMs"),
    ("clock_tree", "Clock tree"),
    ("registers", "Registers"),
    ("other_logic", "Other logic"),
    ("partition_outputs", "Partition outputs on top nets"),
    ("total", "Total"),
    ("total_as_signoff", "Total as sign-off counts it"),
]


def fail(message):
    print(f"FAULT {message}")
    print("POWER FAILED")
    sys.exit(1)


def read_timer(path):
    if not Path(path).is_file():
        fail(f"{path} is missing; the timer session did not finish")
    groups, counts, partition_outputs = {}, {}, None
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            name = row["group"]
            if name in GROUPS:
                groups[name] = 1e3 * float(row["total_w"])
            elif name.startswith("count_"):
                counts[name[len("count_"):]] = int(row["total_w"])
            elif name == "partition_output_nets":
                partition_outputs = 1e3 * float(row["total_w"])
    if sorted(groups) != sorted(GROUPS):
        fail(f"{path} gives the groups {sorted(groups)}, not {sorted(GROUPS)}")
    parts = sum(groups[name] for name in GROUPS if name != "total")
    if abs(parts - groups["total"]) > 1e-6 * max(groups["total"], 1.0):
        fail(f"{path}: the groups add up to {parts:.6f} mW, the total is {groups['total']:.6f} mW")
    return groups, counts, partition_outputs


# Sign-off's power figure, its run, corner and activity window, from the
# level's sign-off run of that name.
def read_signoff(path, name):
    if not Path(path).is_file():
        fail(f"{path} is missing; run sign-off at this level first")
    report = json.loads(Path(path).read_text())
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')}, not {name}")
    check = report.get("checks", {}).get("power")
    if not check or "power" in report.get("not_run", []):
        fail(f"{path} has no result of the power check")
    figure = check.get("figures", {}).get("power_mw", {}).get("value")
    if figure is None:
        fail(f"{path}: the power check gives no power_mw")
    total = next((item["text"] for item in check.get("items", []) if item["name"] == "total"), "")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not run:
        fail(f"{path}: unparsed power item: {total!r}")
    window = None
    for note in check.get("notes", []):
        match = re.search(r"counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if match:
            window = tuple(float(value) for value in match.groups())
    if window is None:
        fail(f"{path}: the power check states no activity window")
    return {"figure": figure, "run": run.group(1), "mode": run.group(2), "corner": run.group(3),
            "window": window}


def ram_figures(path):
    limits = tomllib.loads(Path(path).read_text())
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"{path} gives no power.macro_mw")
    return figures


def read_table(path):
    if not Path(path).is_file():
        fail(f"{path} is missing; build the partition's table first")
    with open(path, newline="") as table:
        return {row["quantity"]: row for row in csv.DictReader(table)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--timer", required=True, help="group figures of the timer session")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--run", help="name of the sign-off run, the design's unless given")
    parser.add_argument("--ram-limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--partition-table", help="the partition's own table, for the top")
    parser.add_argument("--volts", type=float, required=True, help="supply at TT")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    groups, counts, partition_outputs = read_timer(args.timer)
    signoff = read_signoff(args.signoff_report, args.run or args.design)
    per_ram = ram_figures(args.ram_limits)

    # OWN CELLS
    # The RAMs count their specified figure when active, and every RAM is
    # active in the sustained run. The switching on their output nets comes
    # from the timer's macro group.
    specified = {ram: counts.get(ram, 0) * per_ram[ram] for ram in per_ram}
    partitions = counts.get("tl1_bank", 0)
    if partitions and partition_outputs is None:
        fail(f"{args.timer} gives no power for the partitions' output nets")
    own = {
        "rams": sum(specified.values()) + (0.0 if partitions else groups["macro"]),
        "clock_tree": groups["clock"],
        "registers": groups["sequential"],
        "other_logic": groups["combinational"] + groups["pad"],
        "partition_outputs": groups["macro"] if partitions else 0.0,
    }
    if partitions and abs(groups["macro"] - partition_outputs) > 1e-3 * max(partition_outputs, 1e-3):
        fail(f"the macro group ({groups['macro']:.4f} mW) is not the partitions' output nets "
             f"({partition_outputs:.4f} mW)")

    # PARTITIONS
    inside = {key: 0.0 for key in own}
    if partitions:
        if not args.partition_table:
            fail(f"{args.design} holds {partitions} partitions, and no --partition-table is given")
        table = read_table(args.partition_table)
        for key in ("rams", "clock_tree", "registers", "other_logic"):
            inside[key] = partitions * float(table[key]["in_all"])

    rows = {}
    for key in ("rams", "clock_tree", "registers", "other_logic", "partition_outputs"):
        rows[key] = (own[key], inside[key], own[key] + inside[key])
    rows["total"] = tuple(sum(rows[key][column] for key in own) for column in range(3))
    as_signoff = rows["total"][2] - rows["partition_outputs"][2]
    rows["total_as_signoff"] = (rows["total"][0] - rows["partition_outputs"][0], rows["total"][1], as_signoff)

    # AGREEMENT WITH SIGN-OFF
    difference = round(as_signoff - signoff["figure"], 3) + 0.0
    limit = args.tolerance_pct / 100 * signoff["figure"]
    start, end, length = signoff["window"]

    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["quantity", "unit", "own", "partitions", "in_all"])
        for key, _ in ROWS:
            if key == "partition_outputs" and not partitions:
                continue
            values = rows[key]
            writer.writerow([key, "mW", f"{values[0]:.4f}", f"{values[1]:.4f}" if partitions else "",
                             f"{values[2]:.4f}"])
        for rail, role in (("VDD", "supply"), ("VSS", "return")):
            currents = [value / args.volts for value in rows["total"]]
            writer.writerow([f"{rail}_current", "mA", f"{currents[0]:.3f}",
                             f"{currents[1]:.3f}" if partitions else "", f"{currents[2]:.3f}"])
        writer.writerow(["window_start", "ns", "", "", f"{start:g}"])
        writer.writerow(["window_end", "ns", "", "", f"{end:g}"])
        writer.writerow(["signoff_power", "mW", "", "", f"{signoff['figure']:.4f}"])

    lines = [
        f"{args.design}: peak-workload power at {signoff['corner']}, {args.volts:g} V, "
        f"mode {signoff['mode']}, run {signoff['run']}",
        f"Activity counted from {start:g} to {end:g} ns of the run's {length:g} ns "
        f"({end - start:g} ns)",
        "",
    ]
    if partitions:
        lines.append(f"{'':<32}{'own cells':>11}{f'{partitions} partitions':>15}{'in all':>10}")
    else:
        lines.append(f"{'':<32}{'mW':>10}")
    for key, label in ROWS:
        if key == "partition_outputs" and not partitions:
            continue
        if key == "total_as_signoff" and not partitions:
            continue
        own_value, inside_value, total = rows[key]
        if partitions:
            lines.append(f"{label:<32}{own_value:>11.3f}{inside_value:>15.3f}{total:>10.3f}")
        else:
            lines.append(f"{label:<32}{total:>10.3f}")
    lines.append("")
    lines.append("One supply, VDD, returned on VSS, so both rails carry the same current.")
    for rail, role in (("VDD", "supply"), ("VSS", "return")):
        lines.append(f"{rail} ({role}){'':<20}{rows['total'][2] / args.volts:>10.2f} mA")
    lines.append(f"At 1.25 times, the IR target's condition: {1.25 * rows['total'][2]:.1f} mW, "
                 f"{1.25 * rows['total'][2] / args.volts:.1f} mA per rail")
    lines.append("")
    detail = ", ".join(f"{counts.get(ram, 0)} x {per_ram[ram]:g} mW ({ram})" for ram in per_ram)
    if partitions:
        lines.append(f"RAMs: those of the {partitions} partitions, each partition as in its own table.")
        lines.append(f"Partition outputs: switching of the top's nets that the partitions drive "
                     f"({own['partition_outputs']:.3f} mW), which sign-off's figure leaves out.")
    else:
        lines.append(f"RAMs: {sum(specified.values()):.3f} mW specified for active RAMs, {detail}, "
                     f"and {groups['macro']:.3f} mW on their output nets.")
    lines.append(f"Sign-off's power figure: {signoff['figure']:.3f} mW. "
                 f"This table as sign-off counts it: {as_signoff:.3f} mW, difference {difference:+.3f} mW.")
    Path(args.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if abs(difference) > limit:
        fail(f"{args.design}: {as_signoff:.3f} mW against sign-off's {signoff['figure']:.3f} mW, "
             f"more than {args.tolerance_pct}% apart")
    print("POWER PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
