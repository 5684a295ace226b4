#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

BANK_INSTANCES = [f"u_bank{index}" for index in range(8)]
GROUNDS = ("VSS", "GND")


def fail(message):
    print(f"FAULT {message}")
    print("CHECK FAILED")
    sys.exit(1)


# Worst drop of each supply net in % and in volts, from the ir check of the
# level's sign-off run of that name.
def rail_drops(path, name):
    if not Path(path).is_file():
        fail(f"{path} is missing; run sign-off at this level first")
    report = json.loads(Path(path).read_text())
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')}, not {name}")
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        fail(f"{path} has no result of the ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        if not match:
            continue
        if item["status"] == "error":
            fail(f"{path}: {item['name']} could not be measured: {item['text']}")
        value = re.match(r"([-\d.eE+]+) % \(at most [-\d.eE+]+\), ([-\d.eE+]+) mV at ", item["text"])
        if not value:
            fail(f"{path}: unparsed item {item['name']}: {item['text']}")
        percent, millivolts = float(value.group(1)), float(value.group(2))
        drops[match.group(1)] = (percent, millivolts / 1e3)
    if not drops:
        fail(f"{path}: the ir check gives no drop for any supply net")
    return drops


# The top's drop holds the partitions' current only where its power check
# counted every copy with the power of the partition's own run. Without that
# run sign-off counts what the partition's views state, and the top's drop
# would leave most of the partitions' current out.
def counted_partition_power(top_path, bank_path):
    top = json.loads(Path(top_path).read_text())
    notes = top.get("checks", {}).get("power", {}).get("notes", [])
    counted = None
    for note in notes:
        match = re.search(r"each tl1_bank counts with the ([\d.]+) mW of its own run", note)
        if match:
            counted = float(match.group(1))
    if counted is None:
        fail(f"{top_path}: the power check does not count each tl1_bank with its own run's power, "
             f"so the top's drop leaves the partitions' current out")
    bank = json.loads(Path(bank_path).read_text())
    power = bank.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if power is None:
        fail(f"{bank_path} gives no power_mw")
    # The note rounds the figure to two decimals.
    if abs(counted - power) > 0.006:
        fail(f"{top_path} counts each tl1_bank with {counted} mW, and {bank_path} gives {power:.3f} mW")
    return power


# The top's worst drop at each partition's supply pins, where the run kept its voltage file.
def partition_drops(folder, net, percent, supply):
    stem = re.sub(r"[^\w.!-]", "_", net)
    path = Path(folder) / "ir" / f"{stem}.voltage.csv"
    if not path.is_file() or percent <= 0:
        return None, path
    nominal = 0.0 if net.startswith(GROUNDS) else supply
    worst = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            instance = row.get("Instance", "").replace("\\", "")
            if instance in BANK_INSTANCES:
                drop = 100 * abs(float(row["Voltage"]) - nominal) / supply
                worst[instance] = max(worst.get(instance, 0.0), drop)
    if sorted(worst) != BANK_INSTANCES:
        fail(f"{path} gives voltages for {sorted(worst)}, not for every partition")
    return worst, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-run", default="erne_tl1", help="name of the top's sign-off run")
    parser.add_argument("--bank-run", default="tl1_bank", help="name of the partition's sign-off run")
    parser.add_argument("--scale", type=float, required=True, help="peak-workload power over the workload's own")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True, help="the supply of the ir check")
    args = parser.parse_args()

    top = rail_drops(args.top_report, args.top_run)
    bank = rail_drops(args.bank_report, args.bank_run)
    if sorted(top) != sorted(bank):
        fail(f"the levels analyse different supply nets: {sorted(top)} and {sorted(bank)}")
    partition_mw = counted_partition_power(args.top_report, args.bank_report)
    print(f"each partition copy at {partition_mw:.2f} mW in the top's drop")

    # Static drop is linear in current, so each level's drop at the workload's
    # power is scaled to the peak and the two levels' drops are added.
    faults, notes = [], []
    print(f"{'rail':<5} {'partition':<9} {'top %':>7} {'partition %':>12} {f'sum x {args.scale:g} %':>13} {'limit %':>8}")
    for net in sorted(top):
        top_percent, top_volts = top[net]
        # The report rounds the worst drop, so the supply is given, not derived from it.
        if abs(top_volts / (top_percent / 100) - args.volts) > 0.01 * args.volts:
            fail(f"{net}: the top's report gives {top_volts * 1e3:.2f} mV as {top_percent}%, "
                 f"which does not fit a supply of {args.volts} V")
        at_partitions, source = partition_drops(Path(args.top_report).parent, net, top_percent, args.volts)
        if at_partitions is None:
            at_partitions = {instance: top_percent for instance in BANK_INSTANCES}
            notes.append(f"{net}: {source} is missing, so every partition takes the top's worst drop")
        for instance in BANK_INSTANCES:
            combined = args.scale * (at_partitions[instance] + bank[net][0])
            print(f"{net:<5} {instance:<9} {at_partitions[instance]:>7.3f} {bank[net][0]:>12.3f} "
                  f"{combined:>13.3f} {args.limit_pct:>8.2f}")
            if combined > args.limit_pct:
                faults.append(f"{net} at {instance}: {combined:.3f}% at {args.scale:g} times the workload's power, "
                              f"the limit is {args.limit_pct}%")
    for note in notes:
        print(f"NOTE {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
