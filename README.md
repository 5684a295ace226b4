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

**Status: release 1.3.2: `tl1_bank`, `tl1_bank_1100` and the top's
1.1 GHz grade `erne_tl1_1100` give SIGNOFF PASS; `erne_tl1` at 1.0 GHz gives
SIGNOFF OPEN on its power goal alone.** Release 1.3.1 mended two faults of
the top's ports (the skid queues' ready rose a cycle late after a quad of
several crossbar cycles, and the raw resets reached internal registers
through `port_open`) and laid the top out again, which left its hold goal
missed at +1.9 ps. Release 1.3.2 keeps that RTL, the partition and the top's
route, and closes the top's last steps on the routed wires as sign-off
extracts them: the ECO stage aims the clock taps on them, and a new hold
stage pads the ends under 10 ps at FF. The release figures come from the
clone of release 1.3.1's run brought to commit `6c393bf`, where make redid
the top from its ECO stage; every level and grade was signed off again with
`--record`, and the own checks ran on the same build; the three that
passed also pass `signoff run --release` (record in
`runs/2026-12-23-release-1.3.2.rst`). The top's power at 1.0 GHz is
195.88 mW against the goal of 194.2, so that configuration is not signed
off. Every own check passed except `make check-clocks`, which misses three
clock goals; both are listed in `signoff/pending`. Release 1.3.1's figures
are in `runs/2026-12-22-release-1.3.1.rst` (commit `ab64199`). Release 1.3
is commit `0b828ff`, release 1.2 `fcb4740`, release 1.1 `d74a83a` and
release 1.0 `df08d7b`; each builds from its commit as before, and the
repository carries no tag.

The RTL changes only for a failing test or check (see RTL freeze in the
specification). The die is
484.164 x 245.160 um (118,698 um2), set from the measured areas at 53%
utilization; the layouts fill 50.5% of it. IR maps of each rail,
of each level and of the whole die, are in `runs/` (`ir_*.png` at 1.0 GHz,
`ir_*_1100_*.png` at 1.1 GHz), and the top's clock trunk over the floorplan
in `runs/top_trunk.png`.

## Targets and results

Every figure comes from the release run of 1.3.2 on commit `6c393bf` (record
in `runs/2026-12-23-release-1.3.2.rst`, excerpts in `runs/excerpts/`); each
row names the run or check that gave it. Release 1.3.1's figures are in the
same record. The 1.1 GHz grade runs `clk` at 0.909 ns and `lite_clk` at
1.818 ns with the same port budgets in absolute terms (see Speed grades in
the specification).

| Target | Limit (goal of 1.3) | 1.0 GHz part | 1.1 GHz grade | Run |
|---|---|---|---|---|
| Setup, both modes, SS, partition / top | ≥ 0 (+80.0 / +55.0 ps at 1.0 GHz, +60.0 / +35.0 ps at 1.1 GHz) | +180.0 / +98.4 ps | +110.9 / +39.5 ps | sign-off `slack` and `goals` |
| Hold, both modes, FF, partition / top | ≥ 0 (+7.1 / +6.8 ps) | +8.3 / +10.5 ps | +8.3 / +10.5 ps | sign-off `slack` and `goals` |
| Period | 1.000 / 0.909 ns (`lite_clk` 1.818) | 1.000 ns | 0.909 / 1.818 ns | sign-off `goals` (`period_ns`) |
| Flat timing, SS setup / FF hold | ≥ 0 (+48.0 / +35.0 ps setup; hold +6.8 ps) | +104.2 / +8.4 ps | +39.4 / +8.4 ps | `make check-flat-timing CHECK_STAGE=final` |
| `scan_en` tree at the 10 ns shift period, FF hold | ≥ 0 (+27.3 ps) | +51.0 ps | (same mode) | same, mode `shift_enable` |
| Partition inputs, earliest after the reference clock, FF | 15 ps functional, -10 ps scan (scan 10 ps over) | all over; scan +15.8 ps (`u_bank6/scan_in[3]`) | (hold: no change) | same, modes `func` and `shift` |
| Partition clock pins' spread, SS / FF | (≤ 5 ps) | 3.4 / 2.8 ps | same layout | `make check-clocks` |
| Each copy's flops against the top's, SS / FF | (within 10 ps) | -9.7 to -6.2 / +0.4 to +3.3 ps | same layout | `make check-clocks` |
| `lite_clk` against the top's `clk` flops, SS / FF | (within 10 ps) | +9.5 / -1.7 ps | same layout | `make check-clocks` |
| Register spread / mean insertion of the balanced tree, SS | (≤ 50 / ≤ 326.6 ps) | **53.9 / 333.1 ps, missed** | same layout | `make check-clocks` |
| Clock tree power, TT, 1.0 GHz | (≤ 13.22 mW) | **14.79 mW, missed** | | `make check-clocks` |
| Static IR drop per rail (VDD / VSS), partition | 0.8% | 0.47% / 0.40% | 0.51% / 0.44% | sign-off `ir` |
| Static IR drop per rail (VDD / VSS), top | 1.6% | 1.22% / 1.34% | 1.34% / 1.47% | sign-off `ir` |
| Combined IR drop at 1.25 times the workload's power | 3% | 2.06% / 2.02% | 2.27% / 2.22% | `make check-ir-combined` |
| Power, sustained workload, TT | (≤ 194.2 mW at 1.0 GHz) | **195.9 mW, missed** (18.87 a partition) | 215.3 mW (20.74 a partition) | sign-off `power` and `goals` |
| Hold buffers | (≤ 400 / ≤ 1,826) | 130 a partition, 1,668 top | same layout | `make check-size CHECK_STAGE=final` |
| SLVT share of cells | ≤ 35% | 4.3% partition, 27.1% top, 11.3% flat | same layout | `make check-vt CHECK_STAGE=final` |
| Hit latency, uncontended | ≤ 16 cycles | 12 cycles | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | 1.000 | 1.000 | testbench run `workload` |
| Hits with k pixels on one bank, streamed | one quad every k cycles | 0.500 / 0.333 / 0.250 for k = 2 / 3 / 4 | same | testbench run `conflicts` |
| Raw resets reach only their synchronizers and the port pins | (specification) | passed | same layout | `make check-reset-reach CHECK_STAGE=final` |
| Placed cells | about 202,000 | 159,509 and 1,848 spares | same layout | `make size-breakdown` |
| Utilization over all levels | 53% ± 3 | 50.5% | same layout | `make check-utilization CHECK_STAGE=final` |
| Coverage, lines and branches | ≥ 90% | 100% / 100% at both levels | same RTL | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (partition); 30 of 30, 19 of 20 (top), both grades | | sign-off `mutants` |

The placed-cell estimate of 202,000 is not reached: the design as specified
synthesizes to fewer cells (see Cells from synthesis to layout in the
specification). No cell was added to reach a size.

## Closed in release 1.3.2

- The top's hold goal: +10.5 ps at FF at both grades (release 1.3.1: +1.9),
  and +8.4 ps in flat timing. The layout tool's extraction had put the clock
  at the top's registers 7.7 ps earlier at FF than sign-off's on average. A make rule now extracts each routed stage of the top as
  sign-off does (OpenROAD's extractor with the kit's rules, see
  [tools/README.rst](tools/README.rst)); the ECO stage aims the taps on it,
  and the new hold stage `08_hold` pads the 16 ends under 10 ps at FF.
- `lite_clk` against the top's `clk` flops: +9.5 ps at SS and -1.7 ps at FF
  (release 1.3.1: -10.8 and -15.2), as its tap took an eleventh stage when
  aimed on those wires.

Release 1.3.1 mended the top's two port faults: the skid queues' ready
(`quad_in_ready`, `s_axil_awready`, `s_axil_wready`, `s_axil_arready`) now
stays high while the queue and the port register will hold at most one
transfer after the cycle, so hits with k pixels on one bank go in at one
quad every k cycles (the `conflicts` run), and `port_open` drives only the
ports' valid and ready pins, so each raw reset reaches no register but its
synchronizer's stages (`make check-reset-reach`). It also gave the gather's
read scheduling registers two buffers of useful skew. Release 1.3 gave the
top a designed clock trunk and took the partition's hold buffers to 130 a
copy. Releases 1.2 to 1.0 closed the 1.1 GHz grade, the spare cells and the
top's drop (1.2), the hold and clock costs and the hand-off views and SDC
(1.1), and the first whole sign-off (1.0); their records are in `runs/`.

## Open items

- Power at 1.0 GHz: 195.88 mW against the goal of 194.2 (release 1.3.1:
  195.86, release 1.3: 195.74, release 1.2: 194.20). The top's clock tree
  takes 1.13 mW more with the trunk, the taps' delay stages and six leaf
  trees; three attempts in release 1.3 missed it (`signoff/pending`). This
  keeps `erne_tl1` at SIGNOFF OPEN.
- The clock figures miss three goals: the register spread of the balanced
  tree is 53.9 ps against 50 (the latest are gated texel registers of the
  gather on the column2 tap), the mean insertion 333.1 ps against 326.6 and
  the clock tree power 14.79 mW against 13.22 (`signoff/pending`).
- The taps move in whole stages of about 20 ps at SS; on sign-off's wires
  the south tap sits 15.8 ps early at FF, and `lite_clk` sits +9.5 ps from
  the top's `clk` flops at SS, near its 10 ps.
- The ECO stage still repairs on the layout tool's own extraction, with
  margins found for it; only the taps' aim and the hold stage read
  sign-off's wires.
- Sign-off's crossing check stops at a clear pin, so it cannot judge where a
  raw reset reaches through a synchronizer's stages. Tried again in this
  release on a DEF with `u_lite_regs.enable` fed from the synchronizer's
  second stage, it still passed; `make check-reset-reach` stands in
  (`signoff/pending`). It covers only the top's two reset ports.
- The top's longest paths cross the middle channel where the placer puts
  scoreboard registers in the north strip. Useful skew covers them (a
  fixed two stages); the placement itself was not changed.
- The top's long runs keep the router's layers (two attempts on M6 and M7
  in release 1.1 left 229,631 and 32 routing markers).
- Mutants that sign-off's benches leave alive, the C2 hold model's limits,
  and the RAMs' typical-only view, as in release 1.1 (see its record).
- The kit has neither an LVS deck nor antenna rules.
- The release figures come from the clone of release 1.3.1's run, with the
  top redone from its ECO stage by content, not from a fresh clone.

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
| `make checks CHECK_STAGE=final` | the own checks beside sign-off: scan shift through every chain, four-state reset, the raw resets' reach, SLVT share, utilization, channels, flat timing, combined IR, hold buffers |
| `make check-size CHECK_STAGE=final` | hold buffers of each level against the goals of release 1.3 |
| `make check-clocks` | after `make handoff`: the clock figures and the clock tree power against the goals of release 1.3 |
| `make check-faults CHECK_STAGE=final` | each own check run on its bad input, which it must fail |
| `make size-breakdown` | each level's cells by unit and by what the layout added |
| `make pictures`, `make ir-maps` | the layout pictures and the IR maps under `runs/` |

Make `build/` a link to a folder outside the checkout before a long run;
every result is rebuilt from committed files, and a stage is redone when its
inputs' content changes. On 15 cores with four jobs a sign-off run, the
partition took about a minute from RTL to its routed layout and the top
about ten (release 1.3.1); in release 1.3.2 the top's ECO and hold stages,
their three extractions and the GDS took about ten minutes, and the two top
sign-offs, side by side, 66 and 73 minutes.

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
