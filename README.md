# erne-tl1

erne-tl1 is the texture L1 cache of one shader core of a mobile GPU. It takes
one quad of four pixel requests per cycle, looks the requests up in eight
address-interleaved bank partitions, returns 16 texels (512 bits) per quad with
hits proceeding under misses, and fetches missing lines over one AXI4 read
port. Configuration and status sit behind AXI4-Lite, and the block carries the
shader core's 288-bit load-store return bus across in two cycles. It is built
in ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C, and the same layout is signed
off as a 1.1 GHz grade: a top level `erne_tl1` and one hardened partition
`tl1_bank` placed eight times, with 32 SRAM macros and spare cells for
metal-only changes.

![Routed top level with its eight partitions](runs/top_routed.png)

**Status: release 1.2.** Both levels pass the sign-off command at both
grades on the frozen RTL, from a fresh clone with an empty build folder:
SIGNOFF PASS `tl1_bank`, `tl1_bank_1100`, `erne_tl1` and `erne_tl1_1100`
in the recorded runs and again in `signoff run --release`, on commit
`fcb4740`, with the goals of release 1.2 met. In the same clone the own
checks and their bad inputs then ran on commit `8abf423`, and `make handoff`
with its bad inputs on `d2b4be1`; the commits after `fcb4740` change only
the flat-timing, clock-figure and hold-path scripts and documents, no layout
or sign-off input (record in `runs/2026-12-21-release-1.2.rst`).
`signoff/pending` is empty. Release 1.1 is commit `d74a83a` and release 1.0
is commit `df08d7b`; each builds from its commit as before, and the
repository carries no tag.

The RTL is frozen (see RTL freeze in the specification). The die is
484.164 x 245.160 um (118,698 um2), set from the measured areas at 53%
utilization; the signed-off layouts fill 50.9% of it. IR maps of each rail,
of each level and of the whole die, are in `runs/` (`ir_*.png` at 1.0 GHz,
`ir_*_1100_*.png` at 1.1 GHz).

## Targets and results

Every figure comes from the release run of 1.2 (record in
`runs/2026-12-21-release-1.2.rst`, excerpts in `runs/excerpts/`); each row
names the run or check that gave it. Release 1.1's figures are in the same
record. The 1.1 GHz grade runs `clk` at 0.909 ns and `lite_clk` at
1.818 ns with the same port budgets in absolute terms (see Speed grades in
the specification).

| Target | Limit (goal of 1.2) | 1.0 GHz part | 1.1 GHz grade | Run |
|---|---|---|---|---|
| Setup, both modes, SS, partition / top | ≥ 0 (+80.0 / +55.0 ps at 1.0 GHz) | +175.9 / +97.9 ps | +85.3 / +52.4 ps | sign-off `slack` and `goals` |
| Hold, both modes, FF, partition / top | ≥ 0 (+7.1 / +6.8 ps) | +10.2 / +8.0 ps | +10.2 / +8.0 ps | sign-off `slack` and `goals` |
| Period | 1.000 / 0.909 ns (`lite_clk` 1.818) | 1.000 ns | 0.909 / 1.818 ns | sign-off `goals` (`period_ns`) |
| Flat timing, SS setup / FF hold | ≥ 0 (+48.0 ps at 1.0 GHz; hold +6.8 ps) | +101.8 / +8.0 ps | +56.0 / +8.0 ps | `make check-flat-timing CHECK_STAGE=final` |
| `scan_en` tree at the 10 ns shift period, FF hold | ≥ 0 (+27.3 ps) | +36.2 ps | (same mode) | same, mode `shift_enable` |
| Partition inputs, earliest after the reference clock, FF | 15 ps functional, -10 ps scan | +33.8 ps (`u_bank2/req_line[26]`), +2.3 ps (`u_bank3/scan_in[1]`) | (hold: no change) | same, modes `func` and `shift` |
| Static IR drop per rail (VDD / VSS), partition | 0.8% | 0.47% / 0.40% | 0.51% / 0.44% | sign-off `ir` |
| Static IR drop per rail (VDD / VSS), top | 1.6% | 1.26% / 1.23% | 1.38% / 1.35% | sign-off `ir` |
| Combined IR drop at 1.25 times the workload's power | 3% | 2.06% / 2.03% | 2.26% / 2.23% | `make check-ir-combined` |
| Power, sustained workload, TT | (≤ 197.4 mW at 1.0 GHz) | 194.2 mW (18.89 a partition) | 213.5 mW (20.77 a partition) | sign-off `power` and `goals` |
| Hold buffers | (≤ 2,000 / ≤ 7,000) | 995 a partition, 1,826 top | same layout | `make check-size CHECK_STAGE=final` |
| SLVT share of cells | ≤ 35% | 5.3% partition, 26.2% top, 11.4% flat | same layout | `make check-vt CHECK_STAGE=final` |
| Hit latency, uncontended | ≤ 16 cycles | 12 cycles | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | 1.000 | 1.000 | testbench run `workload` |
| Placed cells | about 202,000 | 166,488 and 1,848 spares | same layout | `make size-breakdown` |
| Utilization over all levels | 53% ± 3 | 50.9% | same layout | `make check-utilization CHECK_STAGE=final` |
| Coverage, lines and branches | ≥ 90% | 100% / 100% at both levels | same RTL | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (partition); 30 of 30, 19 of 20 (top), both grades | | sign-off `mutants` |

The placed-cell estimate of 202,000 is not reached: the design as specified
synthesizes to fewer cells (see Cells from synthesis to layout in the
specification). No cell was added to reach a size.

## Closed in release 1.2

- A 1.1 GHz grade on the same layout: each level has a sign-off
  configuration per grade, the constraints take the period as a mode
  variable, and `make signoff`, the own checks and `make handoff` cover
  both grades. Every layout stage repairs to 0.909 ns, which took the AXI4
  read port's ready input into the miss arbiter from +0.7 ps to the
  grade's worst of +52.4 ps at the top.
- Spare cells: 12 groups of 14 in each partition copy and 36 at the top,
  placed after global placement and locked, counted apart, and listed with
  their places in the integration notes.
- The top's worst static drop, at the mouth of the middle channel, is
  fixed in the grid with a second M5 pair in each channel: 1.43% to 1.26%
  at 1.0 GHz, and 1.38% at 1.1 GHz against the top's 1.6% share.
- The review of the grade and the spares (R44 to R57) is in the design
  review, each with its fix.

Releases 1.1 and 1.0 closed the hold and clock costs (release 1.1: chains
stitched by clock leaf, delay cells, SLVT trees, the through bus at a
quarter of the die, hand-off views and SDC per corner) and the first whole
sign-off; their records are in `runs/`.

## Open items

- The partition's hold buffers rose from 266 to 995 a copy, and the top's
  from 1,635 to 1,826; each change alone (repair to 0.909 ns, spares) left
  them near release 1.1, and the cause of the rise together is not traced.
- The top's tree is the tree builder's, on M4 and M5, and no useful skew is
  applied: closing at 0.909 ns left every group with margin, so the trunk
  designed on the upper layers was not taken up. The top's long runs keep
  the router's layers (two attempts on M6 and M7 in release 1.1 left
  229,631 and 32 routing markers).
- The partition's registers spread wider than its 20 ps bound, and the RAM
  clock pins are 60 to 70 ps ahead of the registers by design (see Clock
  tree in the specification).
- With the spares the top's placement lost about 60 ps at 0.909 ns before
  routing recovered it; placing the logic again around the locked groups
  made it worse and was not kept.
- `lite_clk` reaches its flops 35.4 ps before the mean `clk` arrival at SS
  (14.7 ps in release 1.1); sign-off passes the pair at both grades, and the
  gap is not traced. The earliest scan input of a copy now has 12.3 ps over
  its -10 ps minimum (27.5 ps in release 1.1).
- Mutants that sign-off's benches leave alive, the C2 hold model's limits,
  and the RAMs' typical-only view, as in release 1.1 (see its record).
- The kit has neither an LVS deck nor antenna rules.

## Building

Tools the project needs: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
and Tcl, and `rumur` for `make model`. All read the ASAP7 kit from the
machine's `$FLOW_HOME`; no kit file is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: function and coverage at both levels (design, bench, coverage, mutants), the partition's flow through global placement with its floorplan and scan checks, equivalence, early sign-off at both levels and both grades, the grade descriptions, the routed partition's views |
| `make bench` | the twelve testbench runs in the simulator, in four states (see [tools/README.rst](tools/README.rst)) |
| `make model` | the protocol models and the hold model (outside CI); `make model-faults` plants faults in them |
| `make final-bank`, `make signoff-bank`, `make signoff-bank-1100` | the partition to GDS, then its sign-off at 1.0 GHz and at 1.1 GHz |
| `make final-top`, `make signoff-top`, `make signoff-top-1100` | the top to GDS, then its sign-off at each grade (after the partition's at that grade) |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, hand-off SDC per mode and corner, timing reports per mode and corner, power, IR maps and clock figures in `build/handoff/`, timing, SDC, power and IR per grade under `build/handoff/1000` and `build/handoff/1100`; `make handoff-faults` runs its checks on bad inputs |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at each level and grade, and the own checks at both grades (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make grade-designs`, `make check-grade-designs` | the 1.1 GHz grade's design descriptions written from the 1.0 GHz ones, or checked against them |
| `make checks CHECK_STAGE=final` | the own checks beside sign-off: scan shift through every chain, four-state reset, SLVT share, utilization, channels, flat timing, combined IR |
| `make check-faults` | each own check run on its bad input, which it must fail |
| `make size-breakdown` | each level's cells by unit and by what the layout added |

Make `build/` a link to a folder outside the checkout before a long run;
every result is rebuilt from committed files, and a stage is redone when its
inputs' content changes. In the release run of 1.2 the partition took
about two minutes from RTL to its views and the top about six, each
partition sign-off about 10 minutes and each top sign-off about 30 at 12
cores.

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
