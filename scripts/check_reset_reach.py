#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

from check_scan import read_liberty

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
OUTPUT = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", re.M)


def fail(message):
    print(f"FAULT {message}")
    print("CHECK FAILED")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Bit names as the netlist writes them: a bus port's bits are name[i].
def expand(direction_bus, name):
    if not direction_bus:
        return [name]
    high, low = map(int, re.match(r"\[(\d+):(\d+)\]", direction_bus.strip()).groups())
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_top(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(2)
    outputs = set()
    for bus, name in OUTPUT.findall(body):
        outputs.update(expand(bus, name))
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, clean(name), {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    assigns = [(left, right) for left, right in ASSIGN.findall(body)]
    return outputs, instances, assigns


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


# What each cell does with a pin that the reset reaches.
def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        outputs = {pin for pin, entry in cell["pins"].items() if entry.get("direction") == "output"}
        clears = set()
        sequential = False
        for group in cell["groups"]:
            sequential = True
            clears |= pin_names(group.get("clear")) | pin_names(group.get("preset"))
        if cell["gate"]:
            sequential = True
        kinds[name] = {"outputs": outputs, "clears": clears, "sequential": sequential}
    return kinds


def stage_of(instance, names):
    for name in names:
        if instance == name or instance.startswith(name + "$") or instance.startswith(name + "_reg"):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Where each raw reset reaches in a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", action="append", required=True,
                        help="PORT:STAGE1,STAGE2:SAMPLER, the raw reset, the flops it may clear and the flop that samples them")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    outputs, instances, assigns = read_top(args.netlist, args.top)
    if not instances:
        fail(f"{args.netlist} has no instances in {args.top}")

    # CELLS
    masters = {master for master, _, _ in instances}
    cells = {}
    for path in args.liberty:
        if not Path(path).is_file():
            fail(f"no Liberty {path}")
        cells.update(read_liberty(path, masters))
    kinds = classify(cells)

    # LOADS OF EACH NET
    loads = {}
    for master, name, pins in instances:
        kind = kinds.get(master)
        for pin, net in pins.items():
            if kind is not None and pin in kind["outputs"]:
                continue
            loads.setdefault(net, []).append((master, name, pin))
    for left, right in assigns:
        loads.setdefault(clean(right), []).append(("assign", clean(left), "="))
    by_name = {name: (master, pins) for master, name, pins in instances}

    # TRACE
    faults = []
    for entry in args.reset:
        try:
            port, stages, sampler = entry.split(":")
        except ValueError:
            fail(f"cannot read --reset {entry}")
        stages = stages.split(",")
        cleared, sampled, ports = set(), set(), set()
        seen = {port}
        queue = deque([port])
        if port not in loads:
            fail(f"{port} drives nothing in {args.netlist}")
        while queue:
            net = queue.popleft()
            if net in outputs and net != port:
                ports.add(net)
            for master, name, pin in loads.get(net, []):
                reached = []
                if master == "assign":
                    reached = [name]
                elif master not in kinds:
                    faults.append(f"{port} reaches {master} {name} pin {pin}")
                    continue
                else:
                    kind = kinds[master]
                    stage = stage_of(name, stages)
                    if not kind["sequential"]:
                        reached = [by_name[name][1][out] for out in kind["outputs"] if out in by_name[name][1]]
                    elif pin in kind["clears"] and stage:
                        cleared.add(stage)
                        reached = [by_name[name][1][out] for out in kind["outputs"] if out in by_name[name][1]]
                    elif pin == "D" and stage_of(name, stages + [sampler]):
                        sampled.add(stage_of(name, stages + [sampler]))
                    else:
                        faults.append(f"{port} reaches {name} pin {pin} ({master})")
                for out in reached:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        print(f"{port}: clears {', '.join(sorted(cleared)) or 'nothing'}; sampled by {', '.join(sorted(sampled)) or 'nothing'}; "
              f"output ports {', '.join(sorted(ports)) or 'none'}")
        for stage in stages:
            if stage not in cleared:
                faults.append(f"{port} does not clear {stage}")
        if sampler not in sampled:
            faults.append(f"{port} does not reach the D pin of {sampler}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print("CHECK FAILED")
        sys.exit(1)
    print("CHECK PASSED")


if __name__ == "__main__":
    main()
