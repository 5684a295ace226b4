#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

HARNESS = "tb/tl1_xprop_tb.sv"
OUTPUTS = 17


def fail(message):
    print(f"FAULT {message}")
    print("CHECK FAILED")
    sys.exit(1)


def prepare(args):
    # The RTL is read from the design's file list, under a root that may be a
    # patched copy of the repository's rtl/.
    design = json.loads(Path(args.design).read_text())
    sources = [str(Path(args.rtl_root) / name) for name in design["files"]] + [HARNESS]
    missing = [path for path in args.library + sources if not Path(path).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"-v {path}" for path in args.library] + sources
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"{design['top']}: {len(design['files'])} RTL files under {args.rtl_root}")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        fail(f"simulation log {log} is missing")
    if args.status == 124:
        fail("the simulation timed out")
    unknown, summary = [], None
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("XPROP"):
            continue
        match = re.fullmatch(r"XPROP UNKNOWN (\w+) = (\S+) in cycle (\d+) after reset", line.strip())
        if match:
            unknown.append(match.groups())
            continue
        match = re.fullmatch(rf"XPROP CHECKED (\d+) values of {OUTPUTS} outputs over (\d+) cycles, (\d+) unknown",
                             line.strip())
        if not match:
            fail(f"unparsed line in {log}: {line[:80]}")
        summary = [int(value) for value in match.groups()]
    if summary is None:
        fail(f"{log} has no summary line; the simulation did not finish (exit {args.status})")
    values, cycles, count = summary
    if values != OUTPUTS * cycles or count != len(unknown):
        fail(f"{log} reports {values} values and {count} unknown, the lines show {len(unknown)}")
    names = sorted({name for name, _, _ in unknown})
    print(f"{OUTPUTS} control outputs over {cycles} cycles after reset: {len(unknown)} unknown values"
          + (f" on {' '.join(names)}" if names else ""))
    for name in names:
        cycles_seen = [int(cycle) for other, _, cycle in unknown if other == name]
        print(f"FAULT {name} is unknown in {len(cycles_seen)} cycles, from cycle {min(cycles_seen)}")
    if unknown or args.status != 0:
        if not unknown:
            print(f"FAULT the simulator exited with {args.status}, see {log}")
        print("CHECK FAILED")
        return 1
    print("CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--design", required=True)
    step.add_argument("--rtl-root", default=".")
    step.add_argument("--library", nargs="*", default=[], help="models of RAMs and kit cells")
    step.add_argument("--out", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
