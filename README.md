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

**Status: not signed off.** The partition `tl1_bank` is signed off (SIGNOFF
PASS, recorded in `runs/signoff.csv`). The top is routed, but its whole
sign-off run has not passed yet, so the design as a whole is not signed off.
The RTL is not frozen. Open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the partition's sign-off run and the top's last routing run
on commit `ce3d8ea`; each row names the run that gave it (records in `runs/`).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, both modes, SS | ≥ 0 | +111 ps | +26 ps (flow, extracted) | partition sign-off; top routing record |
| Hold, both modes, FF | ≥ 0 | +5.8 ps | +8.0 ps (flow, extracted) | partition sign-off; top routing record |
| Static IR drop per rail at workload power | 0.8% / 1.6% (3% at 1.25 times peak, shared) | 0.63% | not measured yet | partition sign-off |
| SLVT share of cells | ≤ 35% | 0.5% | 3.8% | flow reports of the routed databases |
| Hit latency, uncontended | ≤ 16 cycles | | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | | 1.000 | testbench run `workload` |
| Placed cells | about 202,000 | 16,541 each | 60,691 own | 193,019 in all (flow reports) |
| Coverage, lines and branches | ≥ 90% | | 100% / 100% | sign-off `coverage` at the top |
| Mutants caught | 26 of 30, 14 of 20 | | 28 of 30, 14 of 20 | sign-off `mutants` at the top |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table
  (`doc/`), with the protocol models (`model/`, `make model`).
- Full RTL and a self-checking testbench with a reference model and an L2
  model: twelve runs, all passing in about ten seconds.
- The partition from RTL to GDS, signed off: all 28 applicable checks pass,
  among them mutants, gate-level simulation, equivalence, slack in both modes
  at SS and FF, IR drop (0.63% against its 0.8% share), DRC and LVS.
- The top routed at 1.0 GHz with no setup or hold violation in the flow's own
  extracted timing.

Open:
- The top's whole sign-off run, and with it the top's IR drop, the combined IR
  drop and the flat timing of the hierarchy.
- The testbench's four-state run (`make bench-fourstate`) fails: three bank
  assertions fire before reset has acted when the reset is unknown. `make
  bench` builds the same runs in Verilator, as sign-off does, and passes.
- A request parked with no way can be overtaken without bound by a sustained
  stream of new misses to its set (found by the protocol models; fix proposed
  in the specification, not in the RTL).
- RTL freeze, and the outline re-derived from measured areas at 53%
  utilization (today's die is 477.468 x 241.920 um at 52.1%).

## Building

Tools the project needs: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
and Tcl, and `rumur` for `make model`. All read the ASAP7 kit from the
machine's `$FLOW_HOME`; no kit file is copied here.

| Command | What it does |
|---|---|
| `make ci` | the test command: function at both levels (design, bench, mutants), the partition's flow through global placement with its floorplan and scan checks, equivalence, early sign-off at both levels |
| `make bench` | the twelve testbench runs |
| `make model` | the two protocol models (outside CI) |
| `make final-bank`, `make signoff-bank` | the partition to GDS, then its sign-off |
| `make final-top`, `make signoff-top` | the top to GDS, then its sign-off |
| `make checks` | the own checks beside sign-off: scan shift through every chain, four-state reset, SLVT share, utilization, channels, flat timing, combined IR |
| `make check-faults` | each own check run on its bad input, which it must fail |

Make `build/` a link to a folder outside the checkout before a long run;
every result is rebuilt from committed files, and a stage is redone when its
inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `models/` | behavioural models of the two SRAMs, on their LEF pins |
| `tb/` | testbench, reference model, L2 model, four-state harness |
| `model/` | Murphi models of the miss, fill and replay rules |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout flow: a small Tcl library and per-level stage scripts |
| `tools/` | everything that names the four tools: make includes, synthesis scripts, equivalence job, log excerpts |
| `signoff/` | sign-off configuration per level, locked limits, generated feed points, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
| `scripts/`, `power/`, `tests/cases/` | own checks and their bad inputs, the RAM Liberty script |
