#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"^SDFH")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODEL_FLAVOURS = ("_L", "_SL")
MARGIN_CYCLES = 256
LEAST_COMPARED = 64


def fail(message):
    print(f"FAULT {message}")
    print("CHECK FAILED")
    sys.exit(1)


# LIBERTY FUNCTIONS
def tokens(text):
    for match in re.finditer(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])|\s*(\S)", text):
        if match.group(2):
            raise ValueError(f"unexpected {match.group(2)!r} in {text!r}")
        yield match.group(1)


# Liberty's operators as Verilog, fully bracketed: ' and ! bind closest,
# then ^, then AND (*, & or a space), then OR (+ or |).
def expression(text):
    items = list(tokens(text)) + [None]
    at = 0

    def peek():
        return items[at]

    def take():
        nonlocal at
        at += 1
        return items[at - 1]

    def primary():
        word = take()
        if word == "!":
            value = f"(~{primary()})"
        elif word == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced brackets in {text!r}")
        elif word in ("0", "1"):
            value = f"1'b{word}"
        elif word and re.match(r"[A-Za-z_]", word):
            value = word
        else:
            raise ValueError(f"unexpected {word!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in {text!r}")
    return result


# Pins, flops, latches and clock gates of the wanted cells.
def read_liberty(path, wanted):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    stack = []
    with opener(path, "rt") as stream:
        for line in stream:
            start = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if start:
                kind, names = start.group(1), start.group(2).replace('"', "").strip()
                entry = None
                if kind == "cell" and len(stack) == 1 and names in wanted:
                    entry = cells[names] = {"pins": {}, "groups": [], "gate": None}
                elif len(stack) == 2 and stack[1] is not None and kind == "pin":
                    entry = stack[1]["pins"].setdefault(names, {})
                elif len(stack) == 2 and stack[1] is not None and kind in ("ff", "latch", "statetable"):
                    entry = {"kind": kind, "vars": [name.strip() for name in names.split(",")]}
                    stack[1]["groups"].append(entry)
                stack.append(entry)
                line = line[start.end():]
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and stack and stack[-1] is not None:
                name, value = attribute.groups()
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    stack[-1]["gate"] = value.strip()
                elif len(stack) == 3:
                    stack[-1][name] = value.strip()
            stack.extend([None] * line.count("{"))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return cells


def edge(clock):
    clock = clock.strip()
    inverted = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", clock)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    raise ValueError(f"clock {clock!r} is not a pin")


def cell_model(name, cell):
    pins = {pin: entry for pin, entry in cell["pins"].items() if entry.get("direction") in ("input", "output")}
    inputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "input")
    outputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # STATE
    for group in cell["groups"]:
        state, inverse = (group["vars"] + [None])[:2]
        if group["kind"] == "ff":
            lines.append(f"  reg {state};")
            events = [edge(group["clocked_on"])]
            clear = f"({expression(group['clear'])})" if "clear" in group else None
            preset = f"({expression(group['preset'])})" if "preset" in group else None
            lines += [f"  wire {state}_clear = {clear};"] if clear else []
            lines += [f"  wire {state}_preset = {preset};"] if preset else []
            events += [f"posedge {state}_clear"] if clear else []
            events += [f"posedge {state}_preset"] if preset else []
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}[
                group.get("clear_preset_var1", "X")]
            # Flops take their data with a nonblocking assignment, so a flop behind
            # a gated clock still sees the old value of an ungated neighbour.
            lines.append(f"  always @({' or '.join(events)})")
            body = []
            if clear and preset:
                body.append(f"if ({state}_clear && {state}_preset) {state} <= {both};")
            if clear:
                body.append(f"if ({state}_clear) {state} <= 1'b0;")
            if preset:
                body.append(f"if ({state}_preset) {state} <= 1'b1;")
            body.append(f"{state} <= {expression(group['next_state'])};")
            lines.append("    " + "\n    else ".join(body))
        elif group["kind"] == "latch":
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if ({expression(group['enable'])}) {state} = {expression(group['data_in'])};")
        elif group["kind"] == "statetable":
            if cell["gate"] not in ("latch_posedge_precontrol", "latch_posedge"):
                raise ValueError(f"{name}: clock gate of kind {cell['gate']} has no model")
            clock = next(p for p, e in cell["pins"].items() if e.get("clock_gate_clock_pin") == "true")
            enables = [p for p, e in cell["pins"].items()
                       if e.get("clock_gate_enable_pin") == "true" or e.get("clock_gate_test_pin") == "true"]
            node = next((p for p, e in cell["pins"].items() if "internal_node" in e), group["vars"][-1])
            lines.append(f"  reg {node};")
            lines.append(f"  always @* if (!{clock}) {node} = {' | '.join(enables)};")
            state, inverse = node, None
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    # OUTPUTS
    for pin in outputs:
        text = pins[pin].get("function") or pins[pin].get("state_function")
        if text:
            lines.append(f"  assign {pin} = {expression(text)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(libraries, wanted, path):
    found = {}
    for library in libraries:
        found.update(read_liberty(library, wanted))
    # Taps, fill and decap have no Liberty view and no signal pin.
    for name in wanted:
        if name not in found and PHYSICAL_CELL.match(name):
            found[name] = {"pins": {}, "groups": [], "gate": None}
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"no Liberty cell for {len(missing)} netlist cells, such as {missing[:3]}")
    text = ["`timescale 1ns/1ps\n"]
    for name in sorted(found):
        try:
            text.append(cell_model(name, found[name]))
        except (ValueError, KeyError, StopIteration) as error:
            fail(f"{name}: {error}")
    Path(path).write_text("\n".join(text))
    return len(found)


# NETLIST
# Per module, its ports in order and its count of each master.
def read_netlist(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            ports = []
            for direction, bus, port in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", body, re.M):
                ports.append((direction, bus.strip(), port))
            masters = {}
            for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, re.M):
                if master not in ("input", "output", "inout", "wire", "assign", "module"):
                    masters[master] = masters.get(master, 0) + 1
            modules[name] = {"ports": ports, "masters": masters}
    return modules


def scan_flops(modules, name):
    total = 0
    for master, count in modules[name]["masters"].items():
        if SCAN_CELL.match(master):
            total += count
        elif master in modules:
            total += count * scan_flops(modules, master)
    return total


def chain_count(modules, name):
    bus = dict((port, bus) for _, bus, port in modules[name]["ports"]).get("scan_in")
    if bus is None:
        return 0
    return int(re.match(r"\[(\d+):0\]", bus).group(1)) + 1 if bus else 1


# Each level's own flops over its own chains.
def longest_chain(modules, name):
    own_flops = sum(count for master, count in modules[name]["masters"].items() if SCAN_CELL.match(master))
    own_chains = chain_count(modules, name)
    longest = 0
    for master, count in modules[name]["masters"].items():
        if master in modules:
            own_chains -= count * chain_count(modules, master)
            longest = max(longest, longest_chain(modules, master))
    if own_flops:
        longest = max(longest, own_flops / max(own_chains, 1))
    return longest


def leaf_cells(modules, name, seen=None):
    seen = set() if seen is None else seen
    for master in modules[name]["masters"]:
        if master in modules:
            leaf_cells(modules, master, seen)
        else:
            seen.add(master)
    return seen


# HARNESS
def write_harness(path, top, ports, clocks, chains, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in;", f"  wire [{chains - 1}:0] scan_out;"]
    connections = []
    for direction, bus, port in ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            high, low = (int(bit) for bit in re.findall(r"\d+", bus)) if bus else (0, 0)
            connections.append(f".{port}({abs(high - low) + 1}'b0)")
        else:
            connections.append(f".{port}()")
    for chain, bits in enumerate(patterns):
        word = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{word};")
    lines.append(f"  {top} u_dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("  initial begin")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    for chain in range(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[t];")
    lines.append("      #5 clock = 1'b1;")
    lines.append('      #4 $display("SHIFT %0d %b", t, scan_out);')
    lines.append("      #1 clock = 1'b0;")
    lines.append("    end")
    lines.append(f'    $display("SHIFT DONE %0d", {cycles});')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    ports = modules[args.top]["ports"]
    widths = {port: bus for _, bus, port in ports}
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in widths:
            fail(f"{args.top} has no port {port}")
    chains = chain_count(modules, args.top)
    flops = scan_flops(modules, args.top)
    if not flops:
        fail(f"{args.top} holds no scan flop")

    # Each chain gets a pattern of its own, so that a chain that picks up
    # another's flops shows a foreign pattern rather than a shorter length.
    cycles = args.cycles or int(1.5 * longest_chain(modules, args.top)) + MARGIN_CYCLES
    draw = random.Random(args.seed)
    patterns = [[draw.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]

    # LVT and SLVT cells, and RVT cells that the kit's models leave out (the
    # spare gates), are modelled from Liberty.
    cells = leaf_cells(modules, args.top)
    modelled = set()
    for path in args.library:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    generated = sorted(cell for cell in cells if cell.endswith(MODEL_FLAVOURS) or cell not in modelled)
    count = write_models(args.liberty, generated, out / "cells.v")
    write_harness(out / "scan_tb.sv", args.top, ports, args.clocks, chains, cycles, patterns)
    files = [f"-v {out / 'cells.v'}"] + [f"-v {path}" for path in args.library] + \
        [str(path) for path in args.netlist] + [str(out / "scan_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "expect.json").write_text(json.dumps(
        {"top": args.top, "chains": chains, "cycles": cycles, "flops": flops, "patterns": patterns}))
    print(f"{args.top}: {chains} chains, {flops} scan flops, {cycles} shift cycles, {count} cell models")


def judge(args):
    expect_path = Path(args.out) / "expect.json"
    if not expect_path.is_file():
        fail(f"{expect_path} is missing; the harness was not prepared")
    expect = json.loads(expect_path.read_text())
    chains, cycles = expect["chains"], expect["cycles"]
    log = Path(args.log)
    if not log.is_file():
        fail(f"simulation log {log} is missing")
    if args.status == 124:
        fail("the simulation timed out")
    samples, done = {}, False
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("SHIFT"):
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line.strip())
        if match and len(match.group(2)) == chains:
            samples[int(match.group(1))] = match.group(2).lower()[::-1]
        elif re.fullmatch(rf"SHIFT DONE {cycles}", line.strip()):
            done = True
        else:
            fail(f"unparsed line in {log}: {line[:80]}")
    if args.status != 0:
        fail(f"the simulator exited with {args.status}, see {log}")
    if not done or sorted(samples) != list(range(cycles)):
        fail(f"{log} holds {len(samples)} of {cycles} shift cycles")

    # A chain of n flops gives back the bit shifted in n - 1 cycles earlier,
    # inverted once per flop, since every scan flop drives its next one from QN.
    faults, lengths = [], []
    for chain in range(chains):
        seen = "".join(samples[t][chain] for t in range(cycles))
        pattern = expect["patterns"][chain]
        known = next((t for t, bit in enumerate(seen) if bit in "01"), None)
        if known is None:
            faults.append(f"chain {chain} never gives a known value at scan_out[{chain}]")
            lengths.append(None)
            continue
        length = known + 1
        compared = cycles - known
        inversion = length % 2
        wrong = [t for t in range(known, cycles) if seen[t] != str(pattern[t - known] ^ inversion)]
        if compared < LEAST_COMPARED:
            faults.append(f"chain {chain}: only {compared} bits came out; raise the shift cycles")
        if wrong:
            plain = [t for t in range(known, cycles) if seen[t] != str(pattern[t - known])]
            kind = "arrives with the wrong polarity" if not plain else "does not arrive intact"
            faults.append(f"chain {chain} ({length} flops): its pattern {kind}, "
                          f"{len(wrong)} of {compared} bits differ, first at cycle {wrong[0]}")
        lengths.append(length)
    counted = sum(length for length in lengths if length)
    if counted != expect["flops"]:
        faults.append(f"the chains hold {counted} flops, the netlist {expect['flops']} scan flops")
    print(f"{expect['top']}: chain lengths {lengths}, {counted} of {expect['flops']} scan flops, "
          f"{cycles} shift cycles")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", nargs="+", required=True, help="top's netlist first, then its partitions'")
    step.add_argument("--top", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--library", nargs="*", default=[], help="models of RAMs and kit cells")
    step.add_argument("--clocks", nargs="+", default=["clk"])
    step.add_argument("--cycles", type=int, default=0)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
