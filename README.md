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

**Status: signed off.** Both levels pass the sign-off command on the frozen RTL: SIGNOFF PASS `tl1_bank` (28 checks) and SIGNOFF PASS `erne_tl1` (30 checks, among them the partition's own verdict), recorded in `runs/signoff.csv`. The own checks beside sign-off pass too, and `signoff/pending` is empty.

The RTL is frozen (see RTL freeze in the specification). The die is
484.164 x 245.160 um (118,698 um2), set from the measured areas at 53%
utilization; the signed-off layouts fill 53.0% of it. IR maps of each rail at
both levels are in `runs/` (`ir_bank_*.png`, `ir_top_*.png`).

## Targets and results

Figures come from the sign-off runs of both levels on commit `1440333` (records
in `runs/`); each row names the run or check that gave it.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup, both modes, SS | ≥ 0 | +80.0 ps | +55.8 ps | sign-off `slack` at each level |
| Hold, both modes, FF | ≥ 0 | +7.1 ps | +6.8 ps | sign-off `slack` at each level |
| Flat timing across the hierarchy, SS setup / FF hold | ≥ 0 | | +46.2 ps / +6.8 ps | `make check-flat-timing CHECK_STAGE=final` |
| Static IR drop per rail at workload power | 0.8% / 1.6% | 0.47% / 0.42% | 1.20% / 1.27% | sign-off `ir` (VDD / VSS) |
| Combined IR drop at 1.25 times workload power | 3% | | 2.14% (VDD, over `u_bank2`) / 2.08% (VSS) | `make check-ir-combined` |
| Power, sustained workload, TT | | 19.1 mW each | 199.3 mW in all | sign-off `power` |
| SLVT share of cells | ≤ 35% | 0.3% | 3.4% (1.2% flat) | `make check-vt CHECK_STAGE=final` |
| Hit latency, uncontended | ≤ 16 cycles | | 12 cycles | testbench run `latency` |
| Hit throughput, sustained | 1 quad per cycle | | 1.000 | testbench run `workload` |
| Placed cells | about 202,000 | 17,129 each | 62,755 own | 199,787 in all (flow reports) |
| Utilization over all levels | 53% | | 53.0% | `make check-utilization CHECK_STAGE=final` |
| Coverage, lines and branches | ≥ 90% | | 100% / 100% | sign-off `coverage` at the top |
| Mutants caught | 26 of 30, 14 of 20 | | 30 of 30, 18 of 20 | sign-off `mutants` at the top |

## Open items

- Two mutants of the top's control draw survive (the bars are met). One
  makes a bank read RAM B on a hit that needs only RAM A; it changes no port
  in any cycle, only power. The other skips one LRU
  update in a bank; it shows only when an invalidate lands in the one cycle
  between two replays of a set, which the testbench cannot aim at from the
  ports.
- The C2 hold as built (with its T1 term) is not model-checked; the protocol
  model checked the hold without invalidates or error responses.
- The RAMs have a typical Liberty view only, derated by 10% each way, and
  the kit has neither an LVS deck nor antenna rules (see the integration
  notes).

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
| `make model` | the two protocol models (outside CI) |
| `make final-bank`, `make signoff-bank` | the partition to GDS, then its sign-off |
| `make final-top`, `make signoff-top` | the top to GDS, then its sign-off (after the partition's) |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at each, and the own checks |
| `make checks CHECK_STAGE=final` | the own checks beside sign-off: scan shift through every chain, four-state reset, SLVT share, utilization, channels, flat timing, combined IR |
| `make check-faults` | each own check run on its bad input, which it must fail |

Make `build/` a link to a folder outside the checkout before a long run;
every result is rebuilt from committed files, and a stage is redone when its
inputs' content changes. The partition takes about two minutes from RTL to
its views, the top about five, and each level's sign-off 15 to 50 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `models/` | behavioural models of the two SRAMs, on their LEF pins |
| `tb/` | testbench, reference model, L2 model, four-state harness |
| `model/` | Murphi models of the miss, fill and replay rules |
| `constraints/` | SDC per level and mode |
| `flow/` | the layout flow: a small Tcl library and per-level stage scripts |
| `tools/` | everything that names the four tools: make includes, synthesis scripts, layout hooks, equivalence job, log excerpts |
| `signoff/` | sign-off configuration per level, locked limits, generated feed points, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
| `scripts/`, `power/`, `tests/cases/` | own checks and their bad inputs, the RAM Liberty script |
