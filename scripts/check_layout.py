#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TURNED = {"R90", "R270", "MXR90", "MYR90"}


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for words in statements(text):
        if words[0] == "ROW":
            rows.append((words[2], int(words[7]) * int(words[11])))
    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": False}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                entry.update(placed=True, x=int(words[at + 2]), y=int(words[at + 3]), orient=words[at + 5])
        components[words[1]] = entry
    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        entry = {"net": words[words.index("NET") + 1], "layers": [], "use": "SIGNAL"}
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        for at, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[at + 1])
            if word in ("PLACED", "FIXED") and words[at + 1] == "(":
                entry["x"], entry["y"] = int(words[at + 2]), int(words[at + 3])
        pins[words[1]] = entry
    nets = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split("+")[0])
        nets[words[1]] = connections
    special = set()
    for words in statements(section(text, "SPECIALNETS")):
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                special.add(words[at + 1])
    return units, die, rows, components, pins, nets, special


def read_lefs(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["RECT"] and len(words) >= 5:
                pin_edges.setdefault(macro, []).append(float(words[1]))
    return sizes, pin_edges


def setting(setup, name):
    match = re.search(rf"^set {name} (\S+)", setup, re.M)
    if not match:
        raise SystemExit(f"the flow's setup has no {name}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stage", choices=["global", "detailed"], required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-density", type=float, required=True)
    parser.add_argument("--halo", type=float, nargs=2, default=(1.08, 0.6))
    args = parser.parse_args()

    lefs = subprocess.run(["tclsh", str(ROOT / "scripts/kit_files.tcl"), "lefs"],
                          check=True, capture_output=True, text=True).stdout.split()
    sizes, _ = read_lefs(lefs[1:])
    units, die, rows, components, pins, nets, special = read_def(args.def_file)
    setup = Path(args.setup).read_text()
    limits = tomllib.loads(Path(args.limits).read_text())
    faults = []
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units

    # ROUTING LAYERS
    top = limits["routing"]["top_layer"]
    signal = setting(setup, "signal_layers").split("-")[-1]
    supply = setting(setup, "supply_layer")
    if LAYER_ORDER.index(signal) > LAYER_ORDER.index(top):
        faults.append(f"the flow routes signals up to {signal}, the limit is {top}")
    if supply != limits["routing"]["top_supply_layer"]:
        faults.append(f"the flow puts supply pins on {supply}, the limit is {limits['routing']['top_supply_layer']}")

    # PIN SIDES
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and set(pin["layers"]) != {supply}:
                faults.append(f"supply pin {name} on {pin['layers']}")
            continue
        if "y" not in pin:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["y"] > die[1] + 0.1 * units:
            faults.append(f"pin {name} is off the interface edge at y {pin['y'] / units:.3f}")
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top) for layer in pin["layers"]):
            faults.append(f"pin {name} on {pin['layers']}, above {top}")
    if "clk" in pins and "x" in pins["clk"]:
        off = abs(pins["clk"]["x"] / units - width / 2)
        if off > 0.1:
            faults.append(f"clock pin is {off:.3f} um from the centre of the edge")

    # MACROS
    # Every RAM turns its pin edge to the vertical centre line, and none is
    # turned by 90 degrees, so the M5 straps cross its M4 supply rails.
    macro_boxes = []
    for name, cell in components.items():
        if cell["master"] not in sizes or not cell["master"].startswith("fake"):
            continue
        if not cell["placed"]:
            faults.append(f"macro {name} is not placed")
            continue
        w, h = sizes[cell["master"]]
        x, y = cell["x"] / units, cell["y"] / units
        macro_boxes.append((name, x, y, x + w, y + h))
        if cell["orient"] in TURNED:
            faults.append(f"macro {name} is turned {cell['orient']}")
        pins_west = cell["orient"] in ("N", "FS")
        faces_middle = (x + w / 2 > width / 2) == pins_west
        if not faces_middle:
            faults.append(f"macro {name} ({cell['orient']}) turns its pins away from the middle")

    # UTILISATION AND KEEP-OUTS
    cell_area = 0.0
    core_area = sum(length / units * sizes[site][1] for site, length in rows)
    halo_x, halo_y = args.halo
    intruders = []
    cells = 0
    for name, cell in components.items():
        if cell["master"] not in sizes or cell["master"].startswith("fake"):
            continue
        w, h = sizes[cell["master"]]
        cell_area += w * h
        cells += 1
        if not cell["placed"]:
            faults.append(f"cell {name} is not placed")
            continue
        x, y = cell["x"] / units, cell["y"] / units
        for macro, x1, y1, x2, y2 in macro_boxes:
            if args.stage == "detailed":
                inside = x < x2 + halo_x and x + w > x1 - halo_x and y < y2 + halo_y and y + h > y1 - halo_y
            else:
                inside = x1 < x + w / 2 < x2 and y1 < y + h / 2 < y2
            if inside:
                intruders.append(f"{name} in {macro}")
                break
    # Global placement is not legal yet and leaves a few cells over macros,
    # which legalisation moves out; many of them mean a missing keep-out.
    allowed = 0 if args.stage == "detailed" else cells // 200
    if len(intruders) > allowed:
        faults.append(f"{len(intruders)} cells stand in macro keep-outs (at most {allowed}), such as {intruders[:3]}")
    density = 100.0 * cell_area / core_area
    if density > args.max_density:
        faults.append(f"cells fill {density:.1f}% of the rows, the plan allows {args.max_density}%")

    # SCAN CHAINS
    # Each chain runs from scan_in[c] through SI and QN of its flops to
    # scan_out[c], and every scan flop is on exactly one chain.
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    # Repair may put buffers and inverters between a flop and the next scan
    # input, or between a port and its chain.
    def reach(net, wanted):
        found, front = [], [(net, 0)]
        while front:
            net, depth = front.pop()
            for inst, pin in nets.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if (inst, pin) in wanted or (inst == "PIN" and pin in wanted):
                    found.append((inst, pin))
                elif pin == "A" and depth < 8 and master.startswith(("BUF", "INV", "HB")):
                    front.append((pins_of[inst]["Y"], depth + 1))
        return found

    si_pins = {(inst, "SI") for inst in pins_of if "SI" in pins_of[inst]}
    qn_net = {inst: pins["QN"] for inst, pins in pins_of.items() if "QN" in pins}
    scan_flops = {name for name, cell in components.items() if cell["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(args.chains):
        start = pins.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if not start or end not in pins:
            faults.append(f"chain {chain} has no ports")
            continue
        net, length, reached = start["net"], 0, False
        while True:
            following = reach(net, si_pins | {end})
            if following == [("PIN", end)]:
                reached = True
                break
            if len(following) != 1 or following[0][1] != "SI":
                faults.append(f"chain {chain} forks or stops after {length} flops: {following[:3]}")
                break
            flop = following[0][0]
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = qn_net[flop]
        if not reached:
            faults.append(f"chain {chain} does not reach {end}")
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains are uneven: {lengths}")

    print(f"{args.def_file}: {cells} cells, density {density:.1f}%, {len(intruders)} cells in keep-outs, "
          f"chains {lengths}, {len(macro_boxes)} macros")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
