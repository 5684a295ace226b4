#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from check_layout import LAYER_ORDER, ROOT, read_def, read_lefs, setting

CHANNEL_LIMIT_UM = 12.0
M7_PITCH_UM = 0.064
ROW_HEIGHT_UM = 0.27
EDGE_TOLERANCE_UM = 1.0
HALO_UM = 1.0

# Ports by die edge, in the order the patterns are tried.
PIN_SIDES = [
    ("ldst_in*", "west"),
    ("ldst_out*", "east"),
    ("quad_*", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("m_axi_*", "north"),
    ("s_axil_*", "north"),
    ("lite_clk", "north"),
    ("lite_rst_n", "north"),
]
CLOCK_PINS = {"clk": "south", "lite_clk": "north"}

# The top's own chains, and the cells of the lite_clk domain, which only
# chain 36 may hold.
CLK_CHAINS = [32, 33, 34, 35]
LITE_CHAINS = [36]
LITE_CELLS = ("u_lite_regs.", "u_lite_reset.")
BANK_CHAINS = 4


def row_origin(def_file):
    text = Path(def_file).read_text()
    ys = [int(m) for m in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)]
    if not ys:
        raise SystemExit(f"{def_file} has no rows")
    return min(ys)


def pin_side(pin, die, units):
    x, y = pin["x"], pin["y"]
    tolerance = EDGE_TOLERANCE_UM * units
    sides = []
    if y - die[1] <= tolerance:
        sides.append("south")
    if die[3] - y <= tolerance:
        sides.append("north")
    if x - die[0] <= tolerance:
        sides.append("west")
    if die[2] - x <= tolerance:
        sides.append("east")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    args = parser.parse_args()

    lefs = subprocess.run(["tclsh", str(ROOT / "scripts/kit_files.tcl"), "lefs"],
                          check=True, capture_output=True, text=True).stdout.split()
    sizes, _ = read_lefs(lefs[1:] + [args.bank_lef])
    units, die, rows, components, pins, nets, special = read_def(args.def_file)
    setup = Path(args.setup).read_text()
    limits = tomllib.loads(Path(args.limits).read_text())
    bank_cell = setting(setup, "bank_cell")
    faults = []

    # ROUTING LAYERS
    top = limits["routing"]["top_layer"]
    signal = setting(setup, "signal_layers").split("-")[-1]
    supply = setting(setup, "supply_top_layer")
    if LAYER_ORDER.index(signal) > LAYER_ORDER.index(top):
        faults.append(f"the flow routes signals up to {signal}, the limit is {top}")
    if supply != limits["routing"]["top_supply_layer"]:
        faults.append(f"the grid's top layer is {supply}, the limit is {limits['routing']['top_supply_layer']}")

    # PARTITIONS
    # Banks 0 to 3 stand upright in the north row and banks 4 to 7 mirrored in
    # the south row, west to east, with the spine between the rows.
    banks = {name: cell for name, cell in components.items() if cell["master"] == bank_cell}
    if sorted(banks) != [f"u_bank{b}" for b in range(8)]:
        faults.append(f"expected u_bank0 to u_bank7, found {sorted(banks)}")
    width, height = sizes[bank_cell]
    row_y0 = row_origin(args.def_file)
    pitch = round(M7_PITCH_UM * units)
    row = round(ROW_HEIGHT_UM * units)
    boxes = {}
    for name, cell in sorted(banks.items()):
        if not cell["placed"]:
            faults.append(f"{name} is not placed")
            continue
        index = int(name.removeprefix("u_bank"))
        north = index < 4
        want = "N" if north else "FS"
        if cell["orient"] != want:
            faults.append(f"{name} is {cell['orient']}, the {'north' if north else 'south'} row wants {want}")
        if cell["x"] % pitch:
            faults.append(f"{name} is off the M7 grid at x {cell['x'] / units:.3f}")
        if (cell["y"] - row_y0) % row:
            faults.append(f"{name} is off the rows at y {cell['y'] / units:.3f}")
        x1, y1 = cell["x"], cell["y"]
        boxes[name] = (x1, y1, x1 + round(width * units), y1 + round(height * units))
    spine = None
    if len(boxes) == 8:
        for column in range(4):
            north, south = boxes[f"u_bank{column}"], boxes[f"u_bank{column + 4}"]
            if north[1] <= south[3]:
                faults.append(f"u_bank{column} does not stand north of u_bank{column + 4}")
            if (north[0], north[2]) != (south[0], south[2]):
                faults.append(f"u_bank{column} and u_bank{column + 4} are not in one column")
        spine = (max(boxes[f"u_bank{b}"][3] for b in range(4, 8)),
                 min(boxes[f"u_bank{b}"][1] for b in range(4)))

        # CHANNELS
        for first in (0, 4):
            for column in range(3):
                west, east = boxes[f"u_bank{first + column}"], boxes[f"u_bank{first + column + 1}"]
                channel = (east[0] - west[2]) / units
                if channel <= 0:
                    faults.append(f"u_bank{first + column + 1} does not stand east of u_bank{first + column}")
                elif channel > CHANNEL_LIMIT_UM:
                    faults.append(f"channel east of u_bank{first + column} is {channel:.3f} um, "
                                  f"the limit is {CHANNEL_LIMIT_UM}")

    # PIN SIDES
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] and set(pin["layers"]) != {supply}:
                faults.append(f"supply pin {name} on {pin['layers']}, not {supply}")
            continue
        if "x" not in pin:
            faults.append(f"pin {name} is not placed")
            continue
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top) for layer in pin["layers"]):
            faults.append(f"pin {name} on {pin['layers']}, above {top}")
        port = name.split("[")[0]
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(port, pattern)), None)
        if wanted is None:
            faults.append(f"pin {name} has no side in the plan")
            continue
        sides = pin_side(pin, die, units)
        if wanted not in sides:
            faults.append(f"pin {name} is on the {'/'.join(sides) or 'inside'} edge, the plan puts it {wanted}")
        elif wanted in ("west", "east") and spine and not spine[0] <= pin["y"] <= spine[1]:
            faults.append(f"pin {name} at y {pin['y'] / units:.3f} is beside a partition, not the spine")
    for name, side in CLOCK_PINS.items():
        if name in pins and "x" in pins[name]:
            off = abs(pins[name]["x"] - (die[0] + die[2]) / 2) / units
            if off > EDGE_TOLERANCE_UM:
                faults.append(f"{name} is {off:.3f} um from the middle of the {side} edge")

    # KEEP-OUTS
    # No cell stands on a partition or in the router's margin around it.
    halo = HALO_UM * units
    intruders = []
    for name, cell in components.items():
        if cell["master"] == bank_cell or not cell["placed"] or cell["master"] not in sizes:
            continue
        w, h = (round(v * units) for v in sizes[cell["master"]])
        x, y = cell["x"], cell["y"]
        for bank, (x1, y1, x2, y2) in boxes.items():
            if x < x2 + halo and x + w > x1 - halo and y < y2 + halo and y + h > y1 - halo:
                intruders.append(f"{name} on {bank}")
                break
    if intruders:
        faults.append(f"{len(intruders)} cells stand on a partition or its margin, such as {intruders[:3]}")

    # SCAN CHAINS
    lengths = {}
    if args.chains:
        pins_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                pins_of.setdefault(inst, {})[pin] = net

        def follow(net, stops):
            # Pins reached from a net through buffers and inverters.
            found, front, seen_nets = [], [(net, 0)], set()
            while front:
                net, depth = front.pop()
                if net in seen_nets:
                    continue
                seen_nets.add(net)
                for inst, pin in nets.get(net, []):
                    master = components.get(inst, {}).get("master", "")
                    if (inst, pin) in stops or (inst == "PIN" and pin in stops):
                        found.append((inst, pin))
                    elif pin == "A" and depth < 40 and master.startswith(("BUF", "INV", "HB")):
                        front.append((pins_of[inst]["Y"], depth + 1))
            return found

        # Bank chains pass from the top's ports to the partition's and back.
        for chain in range(8 * BANK_CHAINS):
            bank, local = f"u_bank{chain // BANK_CHAINS}", chain % BANK_CHAINS
            start = pins.get(f"scan_in[{chain}]")
            if not start or follow(start["net"], {(bank, f"scan_in[{local}]")}) != [(bank, f"scan_in[{local}]")]:
                faults.append(f"scan_in[{chain}] does not reach {bank}/scan_in[{local}]")
            out_net = pins_of.get(bank, {}).get(f"scan_out[{local}]")
            if not out_net or follow(out_net, {f"scan_out[{chain}]"}) != [("PIN", f"scan_out[{chain}]")]:
                faults.append(f"{bank}/scan_out[{local}] does not reach scan_out[{chain}]")

        si_pins = {(inst, "SI") for inst in pins_of if "SI" in pins_of[inst]}
        scan_flops = {name for name, cell in components.items() if cell["master"].startswith("SDFH")}
        seen = set()
        for chain in CLK_CHAINS + LITE_CHAINS:
            start, end = pins.get(f"scan_in[{chain}]"), f"scan_out[{chain}]"
            if not start or end not in pins:
                faults.append(f"chain {chain} has no ports")
                continue
            net, flops, reached = start["net"], [], False
            while True:
                following = follow(net, si_pins | {end})
                if following == [("PIN", end)]:
                    reached = True
                    break
                if len(following) != 1 or following[0][1] != "SI":
                    faults.append(f"chain {chain} forks or stops after {len(flops)} flops: {following[:3]}")
                    break
                flop = following[0][0]
                if flop in seen:
                    faults.append(f"chain {chain} meets {flop} twice")
                    break
                seen.add(flop)
                flops.append(flop)
                net = pins_of[flop]["QN"]
            if not reached:
                faults.append(f"chain {chain} does not reach {end}")
            lite = [flop for flop in flops if flop.startswith(LITE_CELLS)]
            if chain in LITE_CHAINS and len(lite) != len(flops):
                faults.append(f"chain {chain} holds {len(flops) - len(lite)} flops of clk")
            if chain in CLK_CHAINS and lite:
                faults.append(f"chain {chain} holds {len(lite)} flops of lite_clk, such as {lite[0]}")
            lengths[chain] = len(flops)
        missing = scan_flops - seen
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
        clk_lengths = [lengths[c] for c in CLK_CHAINS if c in lengths]
        if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
            faults.append(f"clk chains are uneven: {clk_lengths}")

    channels = ""
    if len(boxes) == 8:
        channels = ", channels " + " ".join(
            f"{(boxes[f'u_bank{c + 1}'][0] - boxes[f'u_bank{c}'][2]) / units:.3f}" for c in range(3)) + " um"
    print(f"{args.def_file}: {len(banks)} partitions{channels}, {len(pins)} pins"
          + (f", chains {lengths}" if args.chains else ""))
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
