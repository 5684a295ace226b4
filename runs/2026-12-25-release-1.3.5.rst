Release 1.3.5: the top's clock gates copied by tap and its trunk cells held in place
=====================================================================================

Release 1.3.5 keeps the RTL, the partition and the top's netlist, floorplan
and placement of release 1.3.4 and builds the top's clock tree again. The
release was built from commit ``47684aa``'s tree (the clone stood at a
commit of the same tree, whose message was reworded before it landed), in a
fresh clone with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` built
both levels from the RTL and signed off each level at both grades, followed
by the own checks. The same build then ran ``make handoff``, ``make
check-clocks``, ``make check-faults CHECK_STAGE=final``, ``make
handoff-faults``, ``make size-breakdown``, the pictures, the IR maps and
``make bench``.

Cause
-----

Release 1.3.4's mean clock insertion over all registers at SS was 335.0 ps,
past the 333.2 ps listed for that miss with release 1.3 (329.7 ps in
release 1.3.3). At its clock stage three of the four column taps (columns 0
to 2) had leaves of 199 to 207 ps, too slow to be fed at their half's centre.
The tap feeds step moved them onto the trunk's root net, whose larger load
brought every partition pin about 5 ps later (186.9 to 190.9 ps at SS on
sign-off's parasitics, against 181.7 to 186.1 ps in release 1.3.3). The west
half's tap stage then stayed on the root's net with no load.

The leaves were slow because of the clock gates, read on release 1.3.4's
placed and clock-stage databases:

* A gate went to the tap of its own placed spot, while its registers lay
  elsewhere. The gather's 32 texel gates (128 registers each) have their
  registers over x = 170 to 440 um, in the south strip and in the spine;
  the crossbar's two input gates (205 registers each) in the south strip
  and the spine; the gather's output gate (526 registers) stood at
  x = 229 um on column 1's tap with its registers around x = 320 um.
* The tree builder moves each gate to its registers. Each gated branch
  then ran from one gate across a row of partitions or along the spine:
  100 to 150 ps from the gate's clock pin to its registers at SS, against
  about 60 ps for the scoreboard's gates, whose 25 registers each lie together.
  The builder balances every other register of the tap to these branches.

Reading the trunk's placed cells also showed that column 1's stage stood on
column 0's spot in every release since the trunk was built: the pin stages'
loop in ``flow/erne_tl1/trunk.tcl`` reused the variable that held the
half's side, so column 1's place was computed with the wrong sign, and
column 3's took the side of the last pin handled. The legalizer then put
the two west stages in neighbouring rows, and it moved the column stages by
up to 3 um from their computed places.

Change
------

Commit ``47684aa``, in ``flow/erne_tl1/trunk.tcl`` and
``flow/erne_tl1/clock.tcl``:

* A clock gate goes to a tap by its registers. Where they lie under several
  taps, the gate is copied once for each further tap, with the same enable
  and test enable, at the centre of its registers; the original keeps the
  largest group. The 75 ``clk`` gates took 69 copies: 64 of the texel
  gates, 3 of the output gate and 2 of the crossbar's input gates.
* The pin stages' loop has a variable of its own.
* Each trunk cell is placed at the free site nearest its computed place, in
  the nearest row that reaches it and in that row's orientation, and locked
  before the other cells are legalized.
* A half's tap stage whose two column taps have moved onto the root's net
  is removed with its net. No tap moves in this layout, so none is removed.

Trials
------

Each trial built the clock stage on release 1.3.4's placed database (same
netlist, floorplan and placement). Pins are the partition pins' arrivals at
SS on the clock stage's estimate, and for routed trials in the layout
tool's clock report of the last stage (``reports/08_hold.clock.rpt``). The
mean is the flat mean insertion over all 49,590 flops at SS on the last
stage's wires as the flow extracts them for sign-off (OpenROAD's extractor,
``08_hold.spef``) and the partition's flow SPEF
(``scripts/clock_figures.tcl``, flat); release 1.3.4's layout reads
336.3 ps there (335.0 on sign-off's parasitics).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - each gate to the tap at the centre of its registers, not copied
     - column 2's and 3's leaves 233.5 and 194.9 ps, both moved onto the
       root's net; the east half's tap stage removed; pins 183.7 to
       187.0 ps; not routed
     - no
   * - the same with the tree builder's own copying of clock gates
     - the same figures; with the gates copied (below) the clock stage's
       database came out the same byte for byte with and without it
     - no
   * - gates copied by tap
     - no tap moved, leaves 128 to 159 ps; pins 181.6 to 185.2 ps; routed,
       column 2's net came 10 um shorter than column 1's (the flow asks
       2 um), the pins 175.1 to 180.8 ps in the clock report (5.7 ps
       apart, against the goal of 5); mean 330.1 ps
     - no
   * - gates copied by tap, trunk cells locked at their computed places,
       the pin stages' own variable
     - pins 180.4 to 181.4 ps; routed, 176.5 to 177.8 ps in the clock
       report; mean 330.1 ps; setup +48.4 ps at 0.909 ns and FF hold
       +11.9 ps in the flow
     - yes

Release run
-----------

Sign-off with ``--release``, one run at a time with eight jobs (excerpts in
``runs/excerpts/*-release.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold
     - Power
   * - ``tl1_bank``
     - PASS
     - +180.0 / +8.3 ps
     - 18.87 mW
   * - ``tl1_bank_1100``
     - PASS
     - +110.9 / +8.3 ps
     - 20.74 mW
   * - ``erne_tl1``
     - FAIL: the power goal (open) and the record
     - +105.1 / +11.3 ps
     - 195.06 mW (goal 194.2)
   * - ``erne_tl1_1100``
     - PASS (32 checks)
     - +52.6 / +11.3 ps
     - 214.42 mW

``erne_tl1``'s record check failed on one figure: setup slack at 1.0 GHz,
+105.1 ps against the +128.2 ps recorded with release 1.3.4, more than 2%
of the period apart. Its worst path is now the scan input ``scan_in[20]``
to ``u_bank5/scan_in[0]`` in the functional mode, whose input delay counts
from sign-off's reference register; that register is
``u_gather.g_entry[3].g_pixel[2].texel[47]``, on a texel gate's copy in the
south strip, with its clock at 356.8 ps. At 1.1 GHz setup rose from +47.4
to +52.6 ps. The run that followed, ``signoff run signoff/erne_tl1.toml
--record`` (``runs/excerpts/erne_tl1-record.txt``), renewed the 1.0 GHz
part's figures in ``runs/signoff.csv`` and gave SIGNOFF OPEN on the power
goal alone (30 checks passed). The partition and
the 1.1 GHz grade kept the figures recorded with release 1.3.4, which their
release runs met; their ``runs/excerpts/*-record.txt`` are release 1.3.4's
runs. Every other excerpt under ``runs/excerpts`` comes from this release's
build.

Own checks on the same build (``make -k checks CHECK_STAGE=final``,
``runs/excerpts/own-checks.txt``): scan shift through every chain,
four-state reset, the raw resets' reach, SLVT share (4.3% partition, 20.9%
top, 9.3% flat), utilization (50.4%), channels, flat timing (setup +108.6 /
+42.3 ps at 1.0 / 1.1 GHz, hold +8.4 ps, ``scan_en`` hold +41.1 ps at FF
over 50,688 test enables) and the combined drop (2.06% at 1.0 GHz, 2.27% at
1.1 GHz, limit 3%) passed. ``check-size`` failed: the size breakdown found
the 69 clock gate copies as cells of no known group. Commit ``c923326``
counts them as a group of their own; ``make check-size CHECK_STAGE=final``
then passed on the same build (1,155 hold buffers at the top, 130 a
partition). The same build then ran ``make handoff``, ``make
check-clocks``, ``make check-faults CHECK_STAGE=final`` (all 15 bad inputs failed as they should),
``make handoff-faults`` (all 5 failed as they should), ``make size-breakdown``, the
pictures, the IR maps and ``make bench`` (12 of 12 runs passed).

``make check-clocks`` (``runs/excerpts/check-clocks.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.4
     - Release 1.3.5
     - Goal
   * - partition pins at SS (spread at SS / FF)
     - 186.9 to 190.9 ps (4.0 / 3.6)
     - 180.5 to 182.1 ps (1.6 / 1.2)
     - spread at most 5
   * - each copy's flops against the top's, SS / FF
     - -1.8 to +2.4 / +5.5 to +9.2 ps
     - -7.9 to -6.4 / -0.3 to +1.0 ps
     - within 10
   * - ``lite_clk`` against the top's ``clk`` flops, SS / FF
     - +0.9 / -8.8 ps
     - +6.1 / -4.3 ps
     - within 10
   * - spread over all registers, SS
     - 45.3 ps
     - 46.0 ps
     - at most 50
   * - mean insertion over all registers, SS
     - 335.0 ps
     - 328.8 ps, missed
     - at most 326.6 (listed at 333.2)
   * - clock tree power, TT
     - 14.589 mW
     - 14.676 mW, missed
     - at most 13.22 (listed at 14.695)

The mean insertion is 6.2 ps lower and back under the 333.2 ps listed for
it, and 2.2 ps over the goal of 326.6 ps. The partitions' flops come at
327.3 ps on average; the top's own 10,558 flops come at 334.4 ps, 7 ps
later: their taps are aimed at the worse of SS and FF and move in whole
stages of about 19 ps, and at FF the two stand within 1 ps. The clock tree
power rose by 0.087 mW with the 69 gate copies and stays under the
14.695 mW listed with release 1.3. Power at 1.0 GHz, 195.06 mW, stays under
the 195.74 mW listed with release 1.3. The top's drop (1.19% / 1.22% at
1.0 GHz) and the combined drop are those of release 1.3.4.

The layouts place 158,672 cells (8 x 13,816 + 48,144) and 1,848 spare
cells (``make size-breakdown``). The top's own layout has 48,648 cells with
its spares, against 48,753 in release 1.3.4: the clock tree has 1,066
cells (1,203), the gate copies 69, and the hold buffers 1,155 (1,433).

The tool's crossing row in ``signoff/pending`` was tried again on this
release's final DEF, with the D pin of ``u_lite_regs.enable`` moved onto the
output of ``u_lite_reset.sync_n`` (``signoff run --only crossings`` in a
separate build): it passed with the same four crossings, so ``make
check-reset-reach`` still stands in.

``.ci/run`` passed with an empty HOME on a fresh clone of ``47684aa``'s tree
(12 of 12 steps, 966 s), and on the commit that carries this release's
documents, ``fff6d15`` (12 of 12, 970 s, run on a clone of the same tree
before the layout commit's message was reworded).

Open
----

* Power at 1.0 GHz, 195.06 mW against 194.2.
* Mean insertion, 328.8 ps against 326.6, and clock tree power, 14.676 mW
  against 13.22 (``signoff/pending``).
* The copies' flops at SS come up to 7.9 ps before the top's own, within
  the limit of 10 ps.
