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

**Status: release 1.3.5 (layout built at commit `47684aa`): `tl1_bank`,
`tl1_bank_1100` and the top's 1.1 GHz grade `erne_tl1_1100` give SIGNOFF
PASS with `signoff run --release`; `erne_tl1` at 1.0 GHz gives SIGNOFF OPEN
on its power goal alone (195.06 mW against 194.2).** Every figure below
comes from the release run (record in `runs/2026-12-25-release-1.3.5.rst`,
excerpts in `runs/excerpts/`); what is not met is listed under Open items
and in `signoff/pending`.

The RTL changes only for a failing test or check (see RTL freeze in the
specification). The die is
484.164 x 245.160 um (118,698 um2), set from the measured areas at 53%
utilization; the layouts fill 50.4% of it. IR maps of each rail,
of each level and of the whole die, are in `runs/` (`ir_*.png` at 1.0 GHz,
`ir_*_1100_*.png` at 1.1 GHz), and the top's clock trunk over the floorplan
in `runs/top_trunk.png`.

## Targets and results

Every figure comes from the release run of 1.3.5; each row names the run or
check that gave it. The 1.1 GHz grade runs `clk` at 0.909 ns and
`lite_clk` at 1.818 ns with the same port budgets in absolute terms (see
Speed grades in the specification).

| Target | Limit (goal of 1.3) | 1.0 GHz part | 1.1 GHz grade | Run |
|---|---|---|---|---|
| Setup, both modes, SS, partition / top | ≥ 0 (+80.0 / +55.0 ps at 1.0 GHz, +60.0 / +35.0 ps at 1.1 GHz) | +180.0 / +105.1 ps | +110.9 / +52.6 ps | sign-off `slack` and `goals` |
| Hold, both modes, FF, partition / top | ≥ 0 (+7.1 / +6.8 ps) | +8.3 / +11.3 ps | +8.3 / +11.3 ps | sign-off `slack` and `goals` |
| Period | 1.000 / 0.909 ns (`lite_clk` 1.818) | 1.000 ns | 0.909 / 1.818 ns | sign-off `goals` (`period_ns`) |
| Flat timing, SS setup / FF hold | ≥ 0 (+48.0 / +35.0 ps setup; hold +6.8 ps) | +108.6 / +8.4 ps | +42.3 / +8.4 ps | `make check-flat-timing CHECK_STAGE=final` |
| `scan_en` tree at the 10 ns shift period, FF hold | ≥ 0 (+27.3 ps) | +41.1 ps | (same mode) | same, mode `shift_enable` |
| Partition inputs, earliest after the reference clock, FF | ≥ 15 ps functional, ≥ -10 ps scan | least margin over each limit: functional 32.1 ps (`u_bank0`), scan 16.4 ps (`u_bank2`) | same layout | same, modes `func` and `shift` |
| Partition clock pins' spread, SS / FF | (≤ 5 ps) | 1.6 / 1.2 ps | same layout | `make check-clocks` |
| Each copy's flops against the top's, SS / FF | (within 10 ps) | -7.9 to -6.4 / -0.3 to +1.0 ps | same layout | `make check-clocks` |
| `lite_clk` against the top's `clk` flops, SS / FF | (within 10 ps) | +6.1 / -4.3 ps | same layout | `make check-clocks` |
| Register spread / mean insertion over all registers, SS | (≤ 50 / ≤ 326.6 ps) | 46.0 ps, met / **328.8 ps, missed** | same layout | `make check-clocks` |
| Clock tree power, TT, 1.0 GHz | (≤ 13.22 mW) | **14.68 mW, missed** | | `make check-clocks` |
| Static IR drop per rail (VDD / VSS), partition | 0.8% | 0.47% / 0.40% | 0.51% / 0.44% | sign-off `ir` |
| Static IR drop per rail (VDD / VSS), top | 1.6% | 1.19% / 1.22% | 1.30% / 1.34% | sign-off `ir` |
| Combined IR drop at 1.25 times the workload's power | 3% | 2.06%, worst copy and rail | 2.27% | `make check-ir-combined` |
| Power, sustained workload, TT | (≤ 194.2 mW at 1.0 GHz) | **195.06 mW, missed** (18.87 a partition, 44.13 the top's own cells) | 214.42 mW (20.74 a partition) | sign-off `power` and `goals` |
| Hold buffers | (≤ 400 / ≤ 1,826) | 130 a partition, 1,155 top | same layout | `make check-size CHECK_STAGE=final` |
| SLVT share of cells | ≤ 35% | 4.3% partition, 20.9% top, 9.3% flat | same layout | `make check-vt CHECK_STAGE=final` |
| Hit latency, uncontended | ≤ 16 cycles | 12 cycles | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | 1.000 | 1.000 | testbench run `workload` |
| Hits with k pixels on one bank, streamed | one quad every k cycles | 0.500 / 0.333 / 0.250 for k = 2 / 3 / 4 | same | testbench run `conflicts` |
| Raw resets reach only their synchronizers and the port pins | (specification) | passed | same layout | `make check-reset-reach CHECK_STAGE=final` |
| Placed cells | about 202,000 | 158,672 (8 x 13,816 + 48,144), and 1,848 spare cells (8 x 168 + 504) | same layout | `make size-breakdown` |
| Utilization over all levels | 53% ± 3 | 50.4% | same layout | `make check-utilization CHECK_STAGE=final` |
| Coverage, lines and branches | ≥ 90% | 100% / 100% at both levels | same RTL | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (partition); 30 of 30, 19 of 20 (top), both grades | | sign-off `mutants` |

The placed-cell estimate of 202,000 is not reached: the design as specified
synthesizes to fewer cells (see Cells from synthesis to layout in the
specification). No cell was added to reach a size.

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.3.5 | `47684aa` | `runs/2026-12-25-release-1.3.5.rst` |
| 1.3.4 | `8a25608` | `runs/2026-12-23-release-1.3.4.rst` |
| 1.3.3 | `7e48954` | `runs/2026-12-23-release-1.3.3.rst` |
| 1.3.2 | `6c393bf` | `runs/2026-12-23-release-1.3.2.rst` |
| 1.3.1 | `ab64199` | `runs/2026-12-22-release-1.3.1.rst` |
| 1.3 | `0b828ff` | `runs/2026-12-22-release-1.3.rst` |
| 1.2 | `fcb4740` | `runs/2026-12-21-release-1.2.rst` |
| 1.1 | `d74a83a` | `runs/2026-12-21-release-1.1.rst` |
| 1.0 | `df08d7b` | `runs/2026-12-20-closure-and-release.rst` |

Each builds from its commit. The repository carries no tag.
`flow/erne_tl1/retired/useful_skew.tcl` holds the useful skew of releases
1.3.1 and 1.3.2, which the flow no longer builds; it runs as part of
`flow/erne_tl1/clock.tcl` at commit `565327f`.

## Open items

- Power at 1.0 GHz: 195.06 mW against the goal of 194.2. The RAMs take
  114.1 mW of it; the attempts are listed in `signoff/pending`. This keeps
  `erne_tl1` at SIGNOFF OPEN.
- Mean insertion 328.8 ps against 326.6, clock tree power 14.68 mW against
  13.22 (`signoff/pending`). The partitions' flops come at 327.3 ps; the
  top's own flops come 7 ps after them at SS, since the taps move in whole
  stages of about 19 ps and are aimed at the worse of SS and FF.
- Small margins: each copy's flops at SS come up to 7.9 ps before the top's
  own (limit 10).
- The clk taps move in whole stages of about 20 ps; only `lite_clk`'s tap
  has a finer step (its size).
- The ECO stage repairs on the layout tool's own extraction.
- Sign-off's crossing check stops at a clear pin; `make check-reset-reach`
  stands in (`signoff/pending`).
- Placement variants can leave detailed routing with shorts on M7 over the
  partitions that it does not clear (two of the power attempts of release
  1.3.4).
- Only invalidates from an idle block are timed (`make bench-extra`). The
  extra bench does not count toward sign-off's mutant and coverage bars at a
  release, where the main bench alone binds.
- The top's long runs keep the router's layers; mutants that sign-off's
  benches leave alive, the C2 hold model's limits and the RAMs'
  typical-only view, as in release 1.1; the kit has neither an LVS deck nor
  antenna rules.

## Building

Tools the project needs: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
and Tcl, and `rumur` for `make model`. All read the ASAP7 kit from the
machine's `$FLOW_HOME`; no kit file is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: function and coverage at both levels (design, bench, coverage, mutants), the top's planted faults, the partition's flow through global placement with its floorplan and scan checks, equivalence, early sign-off at both levels and both grades, the grade descriptions, the routed partition's views |
| `make bench` | the twelve testbench runs in the simulator, in four states (see [tools/README.rst](tools/README.rst)) |
| `make bench-extra` | the extra testbench's run, which times the B response of an invalidate-all from an idle block; sign-off at the top uses it as an extra bench for mutants and coverage, outside a release, and plants a fault that it must catch |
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
inputs' content changes. In the release run of 1.3.5, on 15 cores, the
partition took about a minute from RTL to its routed layout and each of its
sign-offs eight and nine minutes with eight jobs; the top took about ten
minutes from its synthesis to GDS, and its sign-offs 33 and 36 minutes,
one at a time with eight jobs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `models/` | behavioural models of the two SRAMs, on their LEF pins |
| `tb/` | testbench, reference model, L2 model and four-state harness, locked like the limits |
| `tests/` | the extra testbench and its make include |
| `model/` | Murphi models of the miss, fill and replay rules and of the bank's hold as built |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout flow: a small Tcl library and per-level stage scripts; `flow/erne_tl1/retired/` holds a step that the flow no longer runs (see Releases) |
| `tools/` | everything that names the four tools: make includes, synthesis scripts, layout hooks, equivalence job, log excerpts |
| `signoff/` | sign-off configuration per level, locked limits, generated feed points, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
| `handoff/` | make includes of the hand-off reports: timing, SDC, power, IR maps, views and clocks |
| `scripts/`, `power/`, `tests/cases/` | own checks, report scripts and their bad inputs, the RAM Liberty script |
