# erne-tl1

erne-tl1 is the texture L1 cache of one shader core of a mobile GPU. It takes
one quad of four pixel requests per cycle, looks the requests up in eight
address-interleaved bank partitions, returns 16 texels (512 bits) per quad with
hits proceeding under misses, and fetches missing lines over one AXI4 read
port. Configuration and status sit behind AXI4-Lite, and the block carries the
shader core's 288-bit load-store return bus across in two cycles. It is built
in ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C: a top level `erne_tl1` and one
hardened partition `tl1_bank` placed eight times, with 32 SRAM macros.

![Routed top level with its eight partitions](runs/top_routed.png)

**Status: release 1.0.** Both levels pass the sign-off command on the frozen
RTL, on commit `df08d7b`, from a fresh clone with an empty
build folder: SIGNOFF PASS `tl1_bank` and SIGNOFF PASS `erne_tl1` in the
recorded runs and again in `signoff run --release` at each level. The own
checks beside sign-off pass, each own check fails on its bad input, and
`signoff/pending` is empty. `make handoff` builds the hand-off set described
in the integration notes.

The RTL is frozen (see RTL freeze in the specification). The die is
484.164 x 245.160 um (118,698 um2), set from the measured areas at 53%
utilization; the signed-off layouts fill 53.0% of it. IR maps of each rail,
of each level and of the whole die, are in `runs/` (`ir_*.png`).

## Targets and results

Every figure comes from the release run on commit `df08d7b` (record in
`runs/2026-12-20-closure-and-release.rst`, excerpts in `runs/excerpts/`);
each row names the run or check that gave it.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, both modes, SS | ≥ 0 | +80.0 ps | +55.0 ps | sign-off `slack` at each level |
| Hold, both modes, FF | ≥ 0 | +7.1 ps | +6.8 ps | sign-off `slack` at each level |
| Flat timing across the hierarchy, SS setup / FF hold | ≥ 0 | | +48.0 ps / +6.8 ps | `make check-flat-timing CHECK_STAGE=final` |
| `scan_en` tree at the 10 ns shift period, SS setup / FF hold | ≥ 0 | | +2,423.5 ps / +27.3 ps | same, mode `shift_enable` |
| Static IR drop per rail at workload power | 0.8% / 1.6% | 0.47% / 0.42% | 1.20% / 1.27% | sign-off `ir` (VDD / VSS) |
| Combined IR drop at 1.25 times workload power | 3% | | 2.08% (VDD, over `u_bank2`) / 2.08% (VSS, over `u_bank1`) | `make check-ir-combined` |
| Power, sustained workload, TT | | 19.1 mW each | 199.3 mW in all | sign-off `power` |
| SLVT share of cells | ≤ 35% | 0.3% | 3.4% (1.2% flat) | `make check-vt CHECK_STAGE=final` |
| Hit latency, uncontended | ≤ 16 cycles | | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | | 1.000 | testbench run `workload` |
| Placed cells | about 202,000 | 17,129 each | 62,763 own | 199,795 in all (`make size-breakdown`) |
| Utilization over all levels | 53% | | 53.0% | `make check-utilization CHECK_STAGE=final` |
| Coverage, lines and branches | ≥ 90% | 100% / 100% | 100% / 100% | sign-off `coverage` at each level |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` at each level |

The placed-cell estimate of 202,000 is not reached: the design as specified
synthesizes to fewer cells (see Cells from synthesis to layout in the
specification).

## Closed in release 1.0

- Both levels to GDS and through the whole sign-off from a clean checkout,
  with the release bars, on the frozen RTL.
- The `scan_en` tree is timed (shift with the enable free in the flat
  check), and the one hold miss it found is repaired in the top's ECO.
- Every global route's overflow is read from the router's tables, and a
  route stage whose overflow can't be read stops.
- The C2 hold as built is model-checked with invalidates and error
  responses, and the design review covers its failing cases (R21 to R28).
- The testbench checks the replacement order in every set and the RAM
  read rule, and runs in the team's simulator (`make bench`).
- The hand-off set: timing per level, mode and corner, stand-alone SDC,
  power by group, IR maps of the whole die, clock figures, netlists with
  supplies and the top's abstract, each with its own check.

## Open items

- Mutants that sign-off's benches leave alive (the bars are met at both
  levels). Three change only RAM activity: a hit that needs only RAM A also
  reads RAM B (top 97, partition 102), and the return RAM written in every
  cycle (partition 10). No port shows them, and sign-off refuses a bench that
  reaches inside the design; `make bench` catches all three with monitors on
  the RAM enables. Three are clock-gate enables that only save power (91,
  107, 110), and one (103, the partition's idle flag) is argued equivalent,
  not proved.
- The test that catches the skipped LRU update (top 100) depends on when its
  invalidate reaches the bank: posted 4 to 32 cycles into the planned
  release it works, and a later one would silently stop catching it.
- The hold model checks the C2 hold as built in one set only, proves
  progress on a three-entry copy, and bounds no parks; the T1 term of the
  hold has no testbench case of its own (see Model checking in the
  specification).
- The RAMs have a typical Liberty view only, derated by 10% each way, and
  the kit has neither an LVS deck nor antenna rules. The top's timing views
  read its latest clock arrival about 10 ps early, and the hand-off SDC is
  resolved at SS (see the integration notes).

## Building

Tools the project needs: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
and Tcl, and `rumur` for `make model`. All read the ASAP7 kit from the
machine's `$FLOW_HOME`; no kit file is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: function and coverage at both levels (design, bench, coverage, mutants), the partition's flow through global placement with its floorplan and scan checks, equivalence, early sign-off at both levels, the routed partition's views |
| `make bench` | the twelve testbench runs in the simulator, in four states (see [tools/README.rst](tools/README.rst)) |
| `make model` | the protocol models and the hold model (outside CI); `make model-faults` plants faults in them |
| `make final-bank`, `make signoff-bank` | the partition to GDS, then its sign-off |
| `make final-top`, `make signoff-top` | the top to GDS, then its sign-off (after the partition's) |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, hand-off SDC per mode, timing reports per mode and corner, power, IR maps and clock figures in `build/handoff/`; `make handoff-faults` runs its checks on bad inputs |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at each, and the own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make checks CHECK_STAGE=final` | the own checks beside sign-off: scan shift through every chain, four-state reset, SLVT share, utilization, channels, flat timing, combined IR |
| `make check-faults` | each own check run on its bad input, which it must fail |
| `make size-breakdown` | each level's cells by unit and by what the layout added |

Make `build/` a link to a folder outside the checkout before a long run;
every result is rebuilt from committed files, and a stage is redone when its
inputs' content changes. The partition takes about two minutes from RTL to
its views, the top about five, and each level's sign-off 15 to 50 minutes;
`make handoff` takes about 15 more.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `models/` | behavioural models of the two SRAMs, on their LEF pins |
| `tb/` | testbench, reference model, L2 model, four-state harness |
| `model/` | Murphi models of the miss, fill and replay rules and of the bank's hold as built |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout flow: a small Tcl library and per-level stage scripts |
| `tools/` | everything that names the four tools: make includes, synthesis scripts, layout hooks, equivalence job, log excerpts |
| `signoff/` | sign-off configuration per level, locked limits, generated feed points, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
| `handoff/` | make includes of the hand-off reports: timing, SDC, power, IR maps, views and clocks |
| `scripts/`, `power/`, `tests/cases/` | own checks, report scripts and their bad inputs, the RAM Liberty script |
