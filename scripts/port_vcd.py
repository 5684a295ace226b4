#!/usr/bin/env python3
"""Cut a simulation's VCD down to one scope's own signals over a time window.

The layout's power-aware steps take a VCD of the top's ports; the testbench's
dump holds the whole design over the whole run. This keeps the variables
declared directly in SCOPE (its ports, for a design instance, and the nets
that share their names), from FROM_NS to TO_NS, with the values at FROM_NS
as the first dump. Times are shifted to start at 0.

  port_vcd.py --vcd IN --scope tl1_tb.dut --from-ns 655.5 --to-ns 2655.5 --out OUT
  port_vcd.py --vcd IN --scope tl1_tb.dut --window-log RUN.log --out OUT

With --window-log the window is the run's own, from its lines
'FIGURE workload_window_start_ns' and 'FIGURE workload_window_end_ns'. A
scope that is not found, a window outside the run or missing from the log, a
malformed line or a scope without variables is an error.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"port_vcd: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted path, such as tl1_tb.dut")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--window-log", help="a run's log with its workload window figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.window_log:
        if args.from_ns is not None or args.to_ns is not None:
            fail("give the window either by --window-log or by --from-ns and --to-ns")
        figures = {}
        with open(args.window_log) as log:
            for line in log:
                match = re.match(r"FIGURE (workload_window_(?:start|end)_ns) ([-0-9.]+)\s*$", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
        for name in ("workload_window_start_ns", "workload_window_end_ns"):
            if name not in figures:
                fail(f"{args.window_log} gives no {name}")
        args.from_ns = figures["workload_window_start_ns"]
        args.to_ns = figures["workload_window_end_ns"]
    elif args.from_ns is None or args.to_ns is None:
        fail("give the window by --window-log or by --from-ns and --to-ns")
    if args.to_ns <= args.from_ns:
        fail("the window ends before it starts")

    want = args.scope.split(".")
    path = []
    kept = {}          # code -> declaration line
    order = []
    scale_ps = None
    with open(args.vcd) as vcd:
        # HEADER
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"unread timescale: {text}")
                unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                scale_ps = int(match.group(1)) * unit
            elif words[0] == "$scope":
                if len(words) < 4:
                    fail(f"malformed scope line: {line.strip()}")
                path.append(words[2])
            elif words[0] == "$upscope":
                if not path:
                    fail("$upscope without a scope")
                path.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    fail(f"malformed var line: {line.strip()}")
                if path == want and words[3] not in kept:
                    kept[words[3]] = " ".join(words)
                    order.append(words[3])
            elif words[0] == "$enddefinitions":
                break
        else:
            fail("no $enddefinitions")
        if scale_ps is None:
            fail("no timescale")
        if not kept:
            fail(f"scope {args.scope} has no variables, or is not in the file")

        start = round(args.from_ns * 1000 / scale_ps)
        end = round(args.to_ns * 1000 / scale_ps)
        values = {}
        time = 0
        last_time = 0
        out = open(args.out, "w")
        out.write(f"$timescale {int(scale_ps)} ps $end\n")
        out.write(f"$scope module {want[-1]} $end\n")
        for code in order:
            out.write(kept[code] + "\n")
        out.write("$upscope $end\n$enddefinitions $end\n")
        started = False

        def record(code, text):
            if code not in kept:
                return
            if started:
                out.write(text + "\n")
            else:
                values[code] = text

        for line in vcd:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                if time > end:
                    break
                # The first dump holds every value up to and at the window's
                # start; later changes keep their times, counted from it.
                if not started and time > start:
                    started = True
                    out.write("#0\n$dumpvars\n")
                    for code in order:
                        if code not in values:
                            fail(f"no value of {kept[code]} before the window")
                        out.write(values[code] + "\n")
                    out.write("$end\n")
                if started:
                    out.write(f"#{time - start}\n")
                last_time = time
                continue
            if line[0] in "01xzXZ":
                record(line[1:], line)
            elif line[0] in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    fail(f"malformed value line: {line}")
                record(parts[1], line)
            else:
                fail(f"unread line: {line}")
        if not started:
            fail(f"the run ends at {last_time * scale_ps / 1000:.1f} ns, before the window")
        if time <= end:
            fail(f"the run ends at {last_time * scale_ps / 1000:.1f} ns, inside the window")
        out.write(f"#{end - start}\n")
        out.close()
    print(f"port_vcd: {len(order)} signals of {args.scope}, {args.from_ns} to {args.to_ns} ns")


if __name__ == "__main__":
    main()
