Hold and repair buffers of release 1.0
======================================

Release 1.0 carries 3,456 hold buffers in each partition copy (27,648 over
the eight copies), 11,830 in the top, and 16,634 other repair buffers in the
top. We traced each group to its endpoints and timed sample paths before any
change to the flow. Nothing was rebuilt. Every figure below comes from the
release build (commit df08d7b): both levels' ``final.v`` and ``final.def``,
and sign-off's ``FF.spef`` and ``SS.spef`` of each level.

What was run:

- ``make hold-paths DIAG_BUILD=<release build> HOLD_CORNERS="fast slow"``:
  scripts/hold_paths.tcl in the flat-timing timer, the partition alone with
  its own constraints, and the flat design with the partition's SPEF read
  into all eight copies. Mode shift for the scan-input ends, mode func for
  the others. Reports are in build/reports/hold_paths/.
- ``make repair-chains DIAG_BUILD=<release build>``: scripts/repair_chains.py
  on the top's routed DEF. Reports are in build/reports/repair_chains/.
- A short timer session on each level's 07_eco database, opened as the
  flow's stages open it (kit timing, hooks, constraints re-read with the
  tree built), and the stage logs' hold repair lines.

Method
------

Each hold buffer is followed forward through buffers and inverters to the
pin it ends on. The worst hold path to that pin is timed, and its report is
split into launch clock, data and capture clock. The common point is the last
pin that both clock paths share. The derate left after reconvergence removal
is what the uncommon branches carry beyond their nominal delay, launch at
0.95 and capture at 1.05. The hold buffers' share of a path is their own cell
delay plus the wire each drives. "Before" is the data delay less that share,
so the wire into the first buffer stands for the original net. That figure
is an estimate, because the driver's load changes when the buffers go.

Reconvergence pessimism removal
-------------------------------

Removal is on in every timer that the flow and its checks use. The layout
tool's timer reports ``sta::crpr_enabled`` as 1 in the flat-timing sessions
and after opening either level's 07_eco database as the stages do, and the
flow's own hold reports carry the line (``-22.4 216.0 clock reconvergence
pessimism`` in the top's 07_eco.hold_fast.rpt). Sign-off's help (``signoff
help timing``) says that it times one openroad session for each mode and
corner on the flat layout with propagated clocks. It does not name
reconvergence removal. A plain openroad session reports it on, in mode
``same_pin``. The sign-off command itself was not queried.

The removal does not reach input ports. Their budgets count from a reference
pin at the mean clock arrival, and the timer gives no credit for the clock
path that the reference pin shares with the capture flop. Such a path shows
``0.000 clock reconvergence pessimism``, although both clock paths share the
root buffer.

Hold buffers by group
---------------------

Fast corner, sign-off parasitics. Slack, "without" and the path figures are
medians. The path figures come from the 8 sampled paths of each group (4 with
the most buffers, 4 around the median). "Meet" counts the pins whose worst
path would still meet hold without its buffers, at 0 ps and at the repair
margin (8 ps in the partition, 5 ps at the top).

.. list-table:: Partition, per copy
   :header-rows: 1

   * - Group
     - Buffers
     - Pins
     - Slack
     - Without
     - Meet 0 / margin
     - Skew
     - Derate left
     - Credit
     - Before
     - Buffers on path
   * - scan, u_tag_pipe
     - 976
     - 882
     - 17.3
     - 5.0
     - 684 / 166
     - 11.4
     - 7.1
     - 5.9
     - 29.8
     - 1 to 2
   * - scan, u_replay_queue
     - 916
     - 904
     - 16.9
     - 4.0
     - 716 / 110
     - 6.0
     - 8.9
     - 3.3
     - 32.5
     - 1 to 3
   * - scan, u_request_queue
     - 307
     - 306
     - 17.8
     - 5.8
     - 257 / 16
     - 4.8
     - 6.8
     - 6.4
     - 30.1
     - 1 to 2
   * - scan, u_data_stage
     - 162
     - 144
     - 16.5
     - 2.6
     - 119 / 9
     - 9.0
     - 9.2
     - 3.3
     - 30.8
     - 1 to 2
   * - scan, own input flops
     - 129
     - 129
     - 15.2
     - 1.8
     - 117 / 11
     - 7.3
     - 9.3
     - 3.3
     - 37.5
     - 1
   * - scan, other units
     - 7
     - 5
     -
     -
     - 3 / 0
     -
     -
     -
     -
     - 1 to 2
   * - input ports
     - 734
     - 331
     - 22.4
     - -8.4
     - 10 / 0
     - 10.4
     - 9.0
     - 0 (3.3 lost)
     - 30.6
     - 2 to 4
   * - data stage (D)
     - 224
     - 224
     - 20.0
     - 9.5
     - 224 / 176
     - 10.0
     - 9.0
     - 3.3
     - 44.0
     - 1
   * - tag pipe (D)
     - 1
     - 1
     - 23.0
     - 13.2
     - 1 / 1
     -
     -
     -
     -
     - 1

The replay and request queues have no hold buffer on a D pin. Every sampled
scan hop has its common point at the root buffer (``clkbuf_0_clk/Y``) or one
level below, so the credit is 3 to 10 ps against 75 to 110 ps of uncommon
branch. Capture flops behind the per-entry clock gates (ICG, then two buffer
levels) arrive up to 20 ps (nominal) later than launch flops on plain leaves,
and the chains hop freely between the two. With 8 ps of uncertainty, 6.5 ps
of library hold and the 8 ps margin, a hop needs 35 to 43 ps of data, against
30 to 33 ps of clock to output and wire. Without its buffers the median hop
would still meet hold by 2 to 6 ps, which is under the 8 ps margin.

.. list-table:: Top, flat with all partition copies
   :header-rows: 1

   * - Group
     - Buffers
     - Pins (from ports)
     - Slack
     - Without
     - Meet 0 / margin
     - Skew
     - Derate left
     - Credit
     - Before
     - Buffers on path
   * - scan, u_gather (texel pipeline)
     - 6,458
     - 3,932 (0)
     - 21.6
     - 2.3
     - 2,421 / 1,347
     - 12.8
     - 12.8
     - 11.4
     - 29.9
     - 1 to 6
   * - scan, u_scoreboard
     - 642
     - 508 (0)
     - 20.1
     - 5.3
     - 385 / 261
     - 14.7
     - 11.3
     - 13.6
     - 31.5
     - 1 to 6
   * - scan, u_xbar
     - 419
     - 328 (2)
     - 20.1
     - 3.9
     - 255 / 135
     - 9.8
     - 12.7
     - 11.8
     - 29.6
     - 1 to 4
   * - scan, other units
     - 148
     - 111
     -
     -
     - 89 / 64
     -
     -
     -
     -
     - 1 to 4
   * - through bus, u_ldst_west (D)
     - 1,399
     - 288 (288)
     - 28.9
     - -29.9
     - 0 / 0
     - 8.8
     - 17.6
     - 0 (6.6 lost)
     - 17.0
     - 5 to 6
   * - fill distribution, u_fill_dist (D)
     - 1,368
     - 316 (269)
     - 28.2
     - -28.9
     - 47 / 6
     - 5.7
     - 14.5
     - 0 (9.9 lost)
     - 13.2
     - 4 to 7
   * - crossbar, u_xbar (D)
     - 1,126
     - 278 (199)
     - 26.4
     - -31.6
     - 89 / 85
     - 18.9
     - 18.1
     - 0 (6.6 lost)
     - 16.6
     - 4 to 7
   * - u_lite_regs (D)
     - 163
     - 64 (33)
     - 34.6
     - 11.9
     - 37 / 35
     - 3.5
     - 9.2
     - 0 (16.7 lost)
     - 14.1
     - 3 to 4
   * - quad result ports (output)
     - 77
     - 48 (0)
     - 24.2
     - 5.5
     - 47 / 26
     - 21.3
     - 13.9
     - 9.9
     - 45.7
     - 1 to 3
   * - other units (D)
     - 26
     - 21
     -
     -
     - 20 / 18
     -
     -
     -
     -
     - 1 to 4
   * - partition input pins
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     -
     -

No top hold buffer ends on a partition pin. Hold at the partition inputs is
repaired inside the partition (its input-port group, 5,872 cells over the
eight copies). The gather's D pins have 13 hold buffers, so the gather's
inputs from the partitions are not a hold group. The clock reaches the top's
flops at 200 to 250 ps (FF), and the sampled scan hops share at most the
first two levels (``clkbuf_1_0_0_clk/Y``, credit 6.6 ps) before 12 to 18 ps of
derate is left. The last 4 of the 11,830 end on ``rebuffer20/A``, a pin with
no hold path in either mode.

Port paths start at the reference pin's early arrival (213.9 ps at the top,
102.7 ps in the partition) and are captured on the flop's late arrival. The
whole spread of the 5% derates over the insertion delay then counts, 24 to
26 ps at the top, with 13 to 17 ps of data behind a port. Of the top's D-pin
hold buffers, 3,830 are on paths from input ports (1,399 through bus, 1,275
fill distribution, 1,047 crossbar, 105 AXI4-Lite, 4 miss arbiter). The repair put 4 to
7 buffers (50 to 75 ps) on each such pin.

The worst through bus path, from build/reports/hold_paths/flat.func.fast.txt
(header and line cut into two at the common point)::

  start           end                                launch capture common
  ldst_in[202]    u_ldst_west.bus_out[202]$_DFF_P_    213.9   249.3 clkbuf_1_0_0_clk/Y

  skew   crpr derate uncred data_d uncert   lib    data  before hold_s   n  slack without
  11.2    0.0   17.7    6.6    4.0   8.0   6.4    76.0    15.8   60.3   6   26.2   -34.1

Repair stages. The stage logs count where the buffers came in. In the top,
8,768 came at the clock tree stage (3,765 ends, worst -52.7 ps on placement
estimates), 2,675 at the route stage (47 ends below the margin) and 387 at
the ECO stage. In the partition, 2,922 came at the clock tree stage and 534
at the route stage. The top's port groups now have a median hold slack of 26
to 29 ps at FF against a 5 ps margin, and the slow corner has more still
(worst 21.8 ps flat), so these pins carry about one or two buffers more than
the routed design needs. We did not time the clock tree stage's database
again to find out why.

Repair buffers of the top
-------------------------

Chains are repair buffers joined by the nets they share. Each chain is named
by the registers, ports and partition pins found behind its source and
beyond its loads through combinational logic. Wire is the routed length of
every net of the chain, and reach is the Manhattan distance from the source
pin to its farthest load. Spacing is the pin-to-pin distance of the deepest
path over its hops.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Buffers
     - Per chain
     - In series
     - Wire (um)
     - Reach (um)
     - Spacing (um)
     - M2 / M3 / M4 / M5 / M6 / M7 (%)
   * - texel outputs to south pins
     - 511
     - 1,107
     - 2.2
     - 2.2
     - 103
     - 100
     - 31
     - 8 / 14 / 16 / 16 / 5 / 42
   * - gather inputs from partitions
     - 949
     - 2,729
     - 2.9
     - 2.9
     - 183
     - 169
     - 47
     - 20 / 7 / 34 / 9 / 23 / 7
   * - through bus, west port to first stage
     - 0
     - 0
     -
     -
     -
     -
     -
     -
   * - through bus, between stages
     - 574
     - 2,692
     - 4.7
     - 4.7
     - 254
     - 243
     - 44
     - 20 / 3 / 41 / 2 / 33 / 1
   * - through bus, second stage to east port
     - 17
     - 21
     - 1.2
     - 1.2
     - 47
     - 44
     - 19
     - 22 / 24 / 36 / 3 / 16 / 0
   * - fill distribution
     - 277
     - 4,009
     - 14.5
     - 8.0
     - 739
     - 319
     - 39
     - 19 / 9 / 21 / 19 / 10 / 23
   * - others
     - 2,093
     - 6,076
     - 2.9
     - 2.2
     - 153
     - 102
     - 32
     - 19 / 15 / 28 / 10 / 15 / 13

M1 carries no length. By name, 12,968 are setup rebuffers, 3,289 slew and
load buffers and 377 length buffers. BUFx2 is the usual cell (782 of 1,107
at the texel outputs, 2,440 of 2,692 between the through bus stages, 3,023
of 4,009 in the fill distribution). The largest of the others are the
scan_en tree (one chain, 336 buffers, 22.9 mm of wire to 10,771 loads), the
crossbar's requests to the partitions (377 chains, 657 buffers) and the
partitions' miss lines to the miss arbiter (171 chains, 715 buffers).

Wire values per layer as the layout tool reads them for its estimates (the
kit's set_layer_rc values; extraction uses the kit's rcx rules, which we did
not decode):

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - RC of 100 um (ps)
   * - M3
     - 36.3
     - 0.154
     - 55.9
   * - M4
     - 20.3
     - 0.189
     - 38.5
   * - M5
     - 19.3
     - 0.172
     - 33.1
   * - M6
     - 11.9
     - 0.176
     - 20.9
   * - M7
     - 12.5
     - 0.147
     - 18.4

Chain lengths follow from distance. The two through bus stages sit 243 um
apart on average (up to about 400 um), and about 60% of that wire runs on M2
and M4, whose 100 um RC is about two and four times M6's, so 4.7 BUFx2 are put in
series every 44 um. The fill distribution is a tree from each u_fill_dist flop
to all eight partitions, 739 um of wire over a 319 um reach, with 8 buffers in
series. The gather inputs run 169 um from the partition pins to the gather
and the texel outputs 100 um to the south pins, each with two to three
buffers. No chain was found from the west port to the first through bus stage,
which sits at the port.

Causes, by the cells they account for
-------------------------------------

1. Scan hops between flops on different clock branches, about 27,600 hold
   buffers (2,497 per partition copy, 7,667 at the top). The common point is
   at or next to the root, so the credit is 3 to 14 ps. The uncommon branches
   leave 7 to 13 ps of derate, with 5 to 15 ps of nominal skew, 8 ps of
   uncertainty and 6 to 7 ps of library hold, against about 30 ps of clock to
   output and wire. Without its buffers the median hop would still meet hold
   by 2 to 6 ps. The repair margin decides most of them. Of the 7,249 scan
   pins of one partition copy and the top, 5,046 would meet at 0 ps without
   their buffers and only 2,119 at the margin.
2. Input ports timed from the mean clock arrival with a -min of 0, 9,702
   hold buffers (734 per partition copy, 5,872 in all, and 3,830 at the top).
   Such a path gets no credit for its common clock path (3.3 ps lost in the
   partition, 6.6 to 16.7 ps at the top). It then carries 9 ps (partition) or
   14 to 18 ps (top) of derate, with 13 to 17 ps of data behind a top port.
   These pins need 4 to 7 buffers each and now have 20 ps or more of slack
   beyond the margin.
3. Long routes between distant registers, 16,634 repair buffers at the top,
   mostly setup rebuffers of BUFx2 spaced 30 to 47 um. The fill distribution
   (4,009), the through bus between its stages (2,692, 243 um, 61% on M2 and
   M4) and the gather inputs (2,729, 169 um) account for most of them. M2
   and M3 carry 22% to 46% of each group's wire.
4. Buffers that the routed design no longer needs, from repair on the clock
   tree stage's estimates: in the partition, 176 of the 224 data stage D pins
   would meet even the 8 ps margin without theirs, and the top's port groups
   are over-repaired (see 2).

Not checked
-----------

- The sign-off command was not queried for its reconvergence setting. Only its
  help and a plain openroad session were read.
- The "before" figures keep the wire into the first hold buffer and the
  driver's present load, so they are estimates, not a re-timed netlist.
- Derate left assumes the constraints' flat 0.95 and 1.05 on the clock path.
  No RAM sits on a sampled clock path.
- The clock tree stage's databases were not re-timed, so the cause of the
  over-repair at the top's ports is not shown.
- The per-layer values are the estimate values, not the extraction rules, and
  the chains' own resistance and capacitance were not read from the SPEF.
- Chains are grouped by the units found through logic within 2,000 cells of
  their ends. The 2,093 other chains are listed by unit pair in
  build/reports/repair_chains/chains.txt but not studied further.
