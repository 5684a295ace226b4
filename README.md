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

**Status: release 1.1.** Both levels pass the sign-off command on the frozen
RTL, on commit `d74a83a`, from a fresh clone with an empty build folder:
SIGNOFF PASS `tl1_bank` and SIGNOFF PASS `erne_tl1` in the recorded runs and
again in `signoff run --release` at each level, with the goals of release
1.1 met. The own checks beside sign-off pass, each own check fails on its
bad input, and `signoff/pending` is empty. `make handoff` builds and checks
the hand-off set described in the integration notes. Release 1.0 is commit
`df08d7b` and builds from it as before; the repository carries no tag.

The RTL is frozen (see RTL freeze in the specification). The die is
484.164 x 245.160 um (118,698 um2), set from the measured areas at 53%
utilization; the signed-off layouts fill 50.3% of it. IR maps of each rail,
of each level and of the whole die, are in `runs/` (`ir_*.png`).

## Targets and results

Every figure comes from the release run on commit `d74a83a` (record in
`runs/2026-12-21-release-1.1.rst`, excerpts in `runs/excerpts/`); each row
names the run or check that gave it. Release 1.0's figures are in the same
record.

| Target | Limit (goal of 1.1) | Partition | Top | Run |
|---|---|---|---|---|
| Setup, both modes, SS | ≥ 0 (+80.0 / +55.0 ps) | +131.9 ps | +91.7 ps | sign-off `slack` and `goals` at each level |
| Hold, both modes, FF | ≥ 0 (+7.1 / +6.8 ps) | +10.1 ps | +7.6 ps | sign-off `slack` and `goals` at each level |
| Flat timing across the hierarchy, SS setup / FF hold | ≥ 0 (+48.0 / +6.8 ps) | | +89.0 ps / +7.6 ps | `make check-flat-timing CHECK_STAGE=final` |
| `scan_en` tree at the 10 ns shift period, SS setup / FF hold | ≥ 0 (hold +27.3 ps) | | +2,868.8 ps / +36.4 ps | same, mode `shift_enable` |
| Partition inputs, earliest arrival after the reference clock, FF | 15 ps functional, -10 ps scan | | +43.7 ps (`u_bank5/req_offset[3]`), +17.5 ps (`u_bank3/scan_in[3]`) | same, modes `func` and `shift` |
| Static IR drop per rail at workload power | 0.8% / 1.6% | 0.47% / 0.44% | 1.43% / 1.39% | sign-off `ir` (VDD / VSS) |
| Combined IR drop at 1.25 times workload power | 3% | | 2.05% (VDD, over `u_bank2`) / 2.07% (VSS, over `u_bank1`) | `make check-ir-combined` |
| Power, sustained workload, TT | (≤ 194.0 mW in all) | 18.75 mW each | 193.5 mW in all | sign-off `power` and `goals` |
| Hold buffers | (≤ 2,000 / ≤ 7,000) | 266 each | 1,635 | `make check-size CHECK_STAGE=final` |
| SLVT share of cells | ≤ 35% | 3.6% | 17.8% (8.0% flat) | `make check-vt CHECK_STAGE=final` |
| Hit latency, uncontended | ≤ 16 cycles | | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | | 1.000 | testbench run `workload` |
| Placed cells | about 202,000 | 13,934 each | 49,329 own | 160,801 in all (`make size-breakdown`) |
| Utilization over all levels | 53% ± 3 | | 50.3% | `make check-utilization CHECK_STAGE=final` |
| Coverage, lines and branches | ≥ 90% | 100% / 100% | 100% / 100% | sign-off `coverage` at each level |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` at each level |

The placed-cell estimate of 202,000 is not reached: the design as specified
synthesizes to fewer cells, and release 1.1 places 38,994 fewer than release
1.0 (see Cells from synthesis to layout in the specification).

## Closed in release 1.1

- Hold buffers fall from 3,456 to 266 in each partition and from 11,830 to
  1,635 at the top: scan chains are stitched again by clock leaf after the
  tree, the partition's inputs take an earliest arrival from the top's
  fastest launch (15 ps functional, -10 ps scan) in place of 0, hold repair
  uses the kit's delay cells, and its margin stays.
- Both clock trees are built from SLVT buffers, and the partition's is
  balanced to a 20 ps bound. The partition's insertion and spread are below
  release 1.0's, and the plan, its figures and its review (R29 to R43) are
  in the specification and the design review.
- The through-bus stages stand a quarter of the die from each edge, and the
  top's global route holds back a tenth of M7 over the partitions.
- The top's hand-off Liberty views are built from sign-off's parasitics
  without derates, and `make handoff` checks their clock-tree paths and
  port arcs against flat timing within 2 ps at SS and FF. The hand-off SDC
  is written for SS and for FF, each resolved at its corner and read back
  against the project's constraints in every clock and port group.
- The release goals stand in the sign-off settings (setup, hold, power) and
  in the own checks (flat timing, hold buffers by level).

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
  the kit has neither an LVS deck nor antenna rules.
- The top's long runs keep the router's layers. Two attempts to put them on
  M6 and M7 left 229,631 and 32 routing markers, and estimating the wires as
  M4 for repair spacing added about 6,100 buffers at placement, so the top
  still carries 13,764 repair buffers (16,634 in release 1.0).
- The top's tree is the tree builder's, on M4 and M5, not a trunk designed on
  the upper layers, and no useful skew is applied. The top's 1,635 remaining
  hold buffers sit mostly on the fill distribution (582), the crossbar (564)
  and the gather (305).
- The partition's tree is balanced to 20 ps as it is built, but the
  registers spread 38.7 ps at SS with sign-off's parasitics, since the RTL's
  RVT clock gates scale differently from the SLVT buffers. The RAM clock
  pins are 60 to 70 ps ahead of the registers by design (see Clock tree in
  the specification), so the spread with them is 91 ps.
- The top's static drop rose from 1.20% to 1.43% (VDD, at the middle of the
  spine), inside its 1.6%; its cause was not analysed.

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
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, hand-off SDC per mode and corner, timing reports per mode and corner, power, IR maps and clock figures in `build/handoff/`; `make handoff-faults` runs its checks on bad inputs |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at each, and the own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make checks CHECK_STAGE=final` | the own checks beside sign-off: scan shift through every chain, four-state reset, SLVT share, utilization, channels, flat timing, combined IR |
| `make check-faults` | each own check run on its bad input, which it must fail |
| `make size-breakdown` | each level's cells by unit and by what the layout added |

Make `build/` a link to a folder outside the checkout before a long run;
every result is rebuilt from committed files, and a stage is redone when its
inputs' content changes. In the release run of 1.1 the partition took
about two minutes from RTL to its views and the top about six, the
partition's sign-off 12 minutes and the top's 45; `make handoff` takes
about 15 more.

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
