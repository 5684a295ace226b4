#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NAME = r"(\\\S+\s|[A-Za-z_][\w$]*)"


# Modules of a structural netlist: ports by direction and instances with
# their cell and connections.
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "instances": {}}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in DECLARATIONS:
                if head in ("input", "output", "inout"):
                    for port in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", statement[len(head):]):
                        module["ports"][port] = head
                continue
            found = re.match(rf"(\S+)\s+(?:#\s*\(.*?\)\s*)?{NAME}\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise ValueError(f"{path}: module {name} has a statement that is no instance: {statement[:80]}")
            cell, instance, connections = found.group(1), found.group(2).strip(), found.group(3)
            module["instances"][instance] = {"cell": cell, "pins": dict(CONNECTION.findall(connections))}
        modules[name] = module
    if not modules:
        raise ValueError(f"{path} holds no module")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist with supply connections")
    parser.add_argument("--reference", required=True, help="the same level's netlist without them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--added-cells", nargs="*", default=[],
                        help="cells that only the netlist with supplies holds (taps)")
    args = parser.parse_args()

    for path in (args.netlist, args.reference):
        if not Path(path).is_file():
            print(f"FAULT {path} is missing")
            print("CHECK FAILED")
            return 1
    try:
        netlist = read_netlist(args.netlist)
        reference = read_netlist(args.reference)
    except ValueError as error:
        print(f"FAULT {error}")
        print("CHECK FAILED")
        return 1
    faults = []
    if args.top not in netlist or args.top not in reference:
        print(f"FAULT module {args.top} is missing from a netlist")
        print("CHECK FAILED")
        return 1
    module = netlist[args.top]
    instances = module["instances"]

    # SUPPLY PORTS
    for supply in args.supplies:
        if module["ports"].get(supply) != "inout":
            faults.append(f"module {args.top} has no inout port {supply}")

    # SUPPLY PINS
    # Every instance has each supply pin tied to the net of the same name.
    unconnected = []
    for name, instance in instances.items():
        for supply in args.supplies:
            net = instance["pins"].get(supply)
            if net != supply:
                unconnected.append(f"{name} ({instance['cell']}) {supply}: {net or 'open'}")
    if unconnected:
        faults.append(f"{len(unconnected)} supply pins are not tied to their net, such as {'; '.join(unconnected[:3])}")

    # SAME CELLS AS THE HAND-OFF NETLIST
    expected = reference[args.top]["instances"]
    missing = sorted(set(expected) - set(instances))
    changed = sorted(name for name in set(expected) & set(instances)
                     if expected[name]["cell"] != instances[name]["cell"])
    added = sorted(name for name in set(instances) - set(expected)
                   if not any(fnmatch.fnmatchcase(instances[name]["cell"], cell) for cell in args.added_cells))
    if missing:
        faults.append(f"{len(missing)} instances of {args.reference} are missing, such as {', '.join(missing[:3])}")
    if changed:
        faults.append(f"{len(changed)} instances have another cell, such as {', '.join(changed[:3])}")
    if added:
        faults.append(f"{len(added)} instances are not in {args.reference}, such as {', '.join(added[:3])}")
    signal_faults = 0
    for name in set(expected) & set(instances):
        pins = {pin: net for pin, net in instances[name]["pins"].items() if pin not in args.supplies}
        if pins != expected[name]["pins"]:
            signal_faults += 1
    if signal_faults:
        faults.append(f"{signal_faults} instances have other signal connections than in {args.reference}")

    taps = len(instances) - len(set(expected) & set(instances))
    print(f"SUPPLIES {args.netlist}: {len(instances)} instances ({taps} added cells), "
          f"{len(instances) * len(args.supplies) - len(unconnected)} supply pins tied")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
