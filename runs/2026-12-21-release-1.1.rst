Release 1.1: hold and clock costs
==================================

Release 1.0 spent 39,478 hold buffers and 16,634 repair buffers to close
timing, and its sustained run drew 199.3 mW at TT. The diagnosis of its
layouts (run record "Hold and repair buffers of release 1.0") put most of
the hold buffers on scan hops between flops of different clock leaves and on
input paths timed from the mean clock arrival with a minimum of 0. This
release fixes those causes in the flow and the partition's budgets, with the
RTL, outline, grid, targets and limits unchanged. Trial runs below came from
the working tree, each level through routing and then sign-off's ``slack``
and ``power`` groups alone; the release figures come from a fresh clone of
commit ``d74a83a`` with an empty build folder.

What changed
------------

* Scan chains are stitched again after the clock tree, in the same stripes
  and bands, with the flops of each leaf net together. Each chain keeps its
  ports and length, and buffers left on old hops are removed (122 at the
  top, 1 in the partition).
* Hold repair frees the kit's HB delay cells (HB1 to HB4), which give the
  delay of two to four buffers, and keeps a setup margin (80 ps in the
  partition, 60 ps at the top). The partition's hold target stays at 8 ps,
  and the top's rose from 5 to 8 ps (see below).
* Setup is repaired to 60 ps on global routes at both levels.
* Both trees are built from SLVT buffers. The partition's is balanced to
  20 ps (``-max_skew``); the top's is left free as in 1.0.
* The top's global route holds back a tenth of M7.
* The partition's functional inputs take 15 ps as their earliest arrival
  after the mean clock arrival, and its scan inputs -10 ps (both were 0).
* The through-bus stages stand in the spine a quarter of the die from each
  edge, in place of the edge margins.
* The top's ECO repairs the hold of the ``scan_en`` tree with 30 ps in hand.

Trials
------

Delay cells went into hold repair from the first run, and at first the
routed ECO round could resize setup repeaters into them: a rebuffer on the
through bus became an ``HB1xp67`` with a 232 ps slew, and setup at the top
fell from +76.5 to +41.6 ps. The ECO round now repairs with buffers alone.

The partition's tree was tried three ways, each through sign-off's power
run of the partition (register figures at SS from the flow's clock report):

.. list-table::
   :header-rows: 1

   * - Partition tree
     - Registers, min / mean / max (ps)
     - Hold buffers
     - Clock / all power (mW)
   * - release 1.0 tree, new scan order, delay cells, 15 ps inputs
     - 190.5 / 201.2 / 218.9
     - 717
     - not run
   * - gates resized to LVT by load, BUFx16f root, 24-register clusters,
       20 ps bound
     - 204.8 / 211.2 / 221.4
     - 489
     - 1.129 / 18.839
   * - the same without resized gates
     - 206.9 / 224.1 / 242.2
     - 1,156
     - 1.124 / 18.952
   * - RTL gates, BUFx12 tree, 20 ps bound
     - 231.9 / 241.8 / 251.6
     - 383
     - 1.053 / 18.758
   * - the same in SLVT buffers (release)
     - 174.6 / 187.2 / 204.2
     - 266
     - 1.046 / 18.752
   * - SLVT buffers, no bound
     - 167.7 / 178.1 / 189.5
     - 554
     - not split / 18.850
   * - release 1.0
     - 189.4 / 199.8 / 219.2
     - 3,456
     - 0.980 / 19.103

The resized gates took 12 ps off the insertion but drew more clock power,
and the tree builder still put leaf buffers behind them. With the RTL's
gates the bound delays the early branches to the deepest one: 40 ps more
insertion than release 1.0, half the spread, and the lowest power. That
missed the aim of less insertion than release 1.0, so the tree was built
once more from SLVT buffers, whose stages are about 15% faster at SS. Timed
alone with sign-off's parasitics, the partition's registers then sat at
145.8 / 163.7 / 184.5 ps at SS (min / mean / max), against 190.2 / 204.5 /
218.5 with LVT buffers and 167.1 / 183.5 / 209.2 in release 1.0. Without the
bound the SLVT tree was faster still (146.7 / 160.7 / 178.4) but took twice
the hold buffers and 0.1 mW more in each copy, which the power goal could not
carry, so the bound stays.

At the top the bound and the larger root added 576 clock buffers (1,625
against 1,049) and 0.6 mW of clock power, and saved no hold buffer, since
the top's remaining hold buffers sit on its input ports. With the 1.0 tree
the top's own power came to 43.3 mW against 44.2 mW.

The first trial sign-off of the top read the hold of ``ldst_in[219]`` into
the through bus's first stage at +3.9 ps, where the flow read +9.4 ps:
sign-off takes another register near the mean as the reference of the port
budgets. The top's hold repair now aims at 8 ps, and the same port read
+8.3 ps.

The first flat timing of the trial layouts found two faults:

::

  FAULT func fast: u_bank6/scan_in[0] arrives -0.4 ps after the mean clock arrival, before the 0 ps taken
  FLAT shift_enable fast  scan_en hold      0.1 ps at 50619 of 50619 test enables

Scan inputs come from the top's ports through buffers alone, so the
partition now takes them 10 ps early. The ``scan_en`` tree had kept +27.3 ps
in 1.0 only because that ECO put its buffers at the tree's root; it is now
repaired with 30 ps in hand, and read +45.6 ps at FF in the next trial.

The input check first counted from the midpoint of the copy's mean clock
arrival, which is stricter than the partition's constraint: that counts
from the early arrival at a reference register near the mean. Counted that
way, the next trial's earliest functional input was ``u_bank5/req_line[29]``
at 29.3 ps (14.3 ps over the 15 ps taken). Counted from the late arrival at
the copy's clock pin, so that the top's tree gets no credit, the same pin
sits 1.7 ps under the 15 ps. The flat hold check times that path in full
(+8.3 ps at FF), and the check now prints the clock pin's spread beside each
copy's figure.

Two attempts to move long runs to M6 and M7 (``set_net_routing -layers
M6-M7``) did not route:

* all 2,018 nets spanning 120 um or more: global routing had no overflow,
  but detailed routing left 229,631 markers;
* the 288 through-bus nets between the stages alone: 32 markers left.

The long runs keep the router's own layers, and the setup margin at the top
was left at 60 ps: at 40 ps the top's power was the same (43.38 mW) with 12
ps less setup.

With the SLVT partition the top's detailed routing stalled twice, with the
top's tree in SLVT and in LVT buffers, at 190 and 369 markers after 20
iterations. Nearly all were shorts between two nets sharing one M7 track
along the whole height of a north partition (x = 369 to 383 um, y = 140.5
to 228.2 um), where the global route had filled M7 to its last track:

::

  169 Short net:net36774 net:net18042 M7
  124 Short net:net36821 net:net24242 M7

With a tenth of M7 held back in global routing, the SLVT top routed clean
(no overflow at either global route, no edge short of tracks), and the
LVT top still stalled at 1,113 markers, the same shorts on five pairs. We
read that as the router's margin on M7 over the partitions rather than a
property of either tree, and did not go further. The SLVT top was signed
off in trial: setup +91.7 ps, hold +7.6 ps, 43.49 mW for its own cells
(clock 4.92, registers 12.46, other logic 26.11), and the flat check read
+89.0 ps setup, +7.6 ps hold and +36.4 ps on the ``scan_en`` tree.

For the repair buffers' spacing, the top's signal wires were estimated as
M4 (20.3 ohm/um, 0.189 fF/um) before global routing, in place of the kit's
single value (32.3 ohm/um, 0.173 fF/um), since the long runs route on M4
to M7. Placement then gave 54,706 cells against 48,588: the estimate's
higher capacitance made the load and slew repair add about 6,100 buffers,
so the run was stopped and the kit's value kept. Repair at placement is set
by load and slew, not by the wire's resistance.

The SLVT plan was worked through once more by a reviewer who had no part in
it (review R39 to R43). The concerns were the partitions' registers now
clocked 9 to 21 ps after the top's at SS, the bound that the SLVT tree does
not hold, and power. The flat check, the hold buffer count and sign-off's
power of the trial above answered them before the release run.

Release run
-----------

Commit ``709b3ad``, cloned into an empty folder with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` built both levels,
signed each off and ran the own checks in 67 minutes, and ``signoff run
--release`` passed at each level on the same build. ``make handoff`` then
failed its own read-back of the hand-off SDC:

::

  FAULT erne_tl1 func hold FF: the worst path is +8.603 ps with the hand-off constraints and +7.614 ps with the project's

The file was resolved at SS, and at FF the register nearest the mean
``lite_clk`` arrival is another one, 1.8 ps away. Commit ``d74a83a`` writes
one hand-off SDC a corner and compares every clock and port group at SS and
FF; it changes no input of the layouts or of sign-off. The whole release run
was repeated from a fresh clone of ``d74a83a`` with an empty build folder,
and its figures are those below (excerpts in ``runs/excerpts/``).

::

  make signoff: every level signed off and every own check passed
  SIGNOFF PASS tl1_bank: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  SIGNOFF PASS erne_tl1: 31 passed; not applicable: frozen, antenna, faults          (--release)
  goals setup_slack_ns | 0.091691 (at least 0.055)
  goals hold_slack_ns | 0.007613 (at least 0.0068)
  goals power_mw | 193.51 (at most 194)

Release 1.0 against 1.1, each from its release run (1.0: commit
``df08d7b``). Clock figures come from the hand-off clock report with
sign-off's parasitics, power from the hand-off power tables at TT, and drop
from sign-off's ``ir`` (each level) and the hand-off maps (whole die at 1.25
times the workload's power).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition cells: synthesized kept / clock tree / hold / port / repair
       buffers / repair logic / ties
     - 11,949 / 405 / 3,456 / 517 / 607 / 68 / 127
     - 11,914 / 413 / 266 / 517 / 604 / 93 / 127
   * - partition placed cells
     - 17,129
     - 13,934
   * - top cells: synthesized kept / clock tree / hold / port / repair
       buffers / repair logic / ties
     - 30,546 / 1,055 / 11,830 / 1,707 / 16,634 / 955 / 36
     - 30,600 / 1,112 / 1,635 / 1,417 / 13,764 / 763 / 38
   * - top placed cells
     - 62,763
     - 49,329
   * - placed cells in all
     - 199,795
     - 160,801
   * - ``clk`` at all flops, SS, min / mean / max (spread)
     - 357.0 / 386.1 / 420.4 (63.4)
     - 316.5 / 344.2 / 377.0 (60.5)
   * - ``clk`` at all flops, FF
     - 207.4 / 229.9 / 253.3 (45.9)
     - 196.0 / 218.8 / 247.1 (51.1)
   * - ``clk`` at the RAMs, SS / FF, mean
     - 319.9 / 197.3
     - 278.8 / 183.7
   * - ``lite_clk`` at its flops, SS / FF, mean
     - 393.0 / 238.1
     - 329.5 / 213.2
   * - partition alone from its pin, SS, min / mean / max (spread)
     - 167.1 / 183.5 / 209.2 (42.1)
     - 145.8 / 163.7 / 184.5 (38.7)
   * - partition alone from its pin, FF
     - 92.4 / 106.2 / 121.7 (29.3)
     - 86.6 / 101.2 / 116.7 (30.1)
   * - worst setup at SS / hold at FF, partition (ps)
     - +80.0 / +7.1
     - +131.9 / +10.1
   * - worst setup at SS / hold at FF, top (ps)
     - +55.0 / +6.8
     - +91.7 / +7.6
   * - worst setup at SS / hold at FF, flat (ps)
     - +48.0 / +6.8
     - +89.0 / +7.6
   * - ``scan_en`` tree, hold at FF, flat (ps)
     - +27.3
     - +36.4
   * - power at TT: RAMs / clock tree / registers / other logic (mW)
     - 114.10 / 12.63 / 27.63 / 45.45
     - 114.11 / 13.29 / 28.66 / 37.92
   * - power at TT as sign-off counts it (mW)
     - 199.30
     - 193.51
   * - static drop VDD / VSS, partition
     - 0.47% / 0.42%
     - 0.47% / 0.44%
   * - static drop VDD / VSS, top
     - 1.20% / 1.27%
     - 1.43% / 1.39%
   * - static drop VDD / VSS, whole die at 1.25 times
     - 2.08% / 2.08%
     - 2.05% / 2.06%

The top's repair buffers by group (``make repair-chains``), release 1.0
against 1.1: buffers, most in series, and the spacing of that path in um.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - texel outputs to south pins
     - 1,107, 2.2, 31
     - 849, 2.1, 47
   * - gather inputs from partitions
     - 2,729, 2.9, 47
     - 2,311, 2.3, 50
   * - through bus, west port to first stage
     - 0
     - 587, 2.0, 44
   * - through bus, between stages
     - 2,692, 4.7, 44
     - 1,183, 2.5, 43
   * - through bus, second stage to east port
     - 21, 1.2, 19
     - 113, 1.2, 34
   * - fill distribution
     - 4,009, 8.0, 39
     - 2,356, 5.2, 53
   * - others
     - 6,076, 2.2, 32
     - 6,365, 2.2, 34
   * - all
     - 16,634
     - 13,764

Moving the through bus's stages in from the edges split its 2,713 buffers
into three shorter runs with 1,883 in all. The fill distribution's chains hold
1,653 fewer buffers, which we did not trace to one change. The spacing of each chain is still the tool's own, 30 to 50 um of mostly BUFx2.

Every goal of release 1.1 is met:

* SIGNOFF PASS at both levels with ``--record`` and ``--release``, every own
  check passing and failing on its bad input (``make check-faults``,
  ``make handoff-faults``), the grid and outline unchanged.
* Setup +131.9 ps (goal +80.0) and +91.7 ps (+55.0), hold +10.1 ps (+7.1)
  and +7.6 ps (+6.8); flat +89.0 ps setup (+48.0) and +7.6 ps hold (+6.8);
  the ``scan_en`` tree +36.4 ps hold (+27.3).
* Hold buffers 266 in each partition (at most 2,000) and 1,635 at the top
  (at most 7,000).
* 193.51 mW at TT (at most 194.0), 5.8 mW under release 1.0, with the RAMs'
  share unchanged.
* 160,801 placed cells, which the specification's levels now give.

The saving came from the buffers. The clock trees and the registers drew
0.66 and 1.03 mW more than in release 1.0, and other logic 7.53 mW less. The
partition's insertion and spread at SS are below release 1.0's, as planned,
but at FF its registers spread 30.1 ps against 29.3. The top's static drop
rose from 1.20% to 1.43% on VDD, at the middle of the spine, and stays
inside its 1.6%; we did not analyse why. With the whole clock-pin spread of
each copy taken off, the partition inputs still arrive 13.0 ps or more past
their minimum at FF (``u_bank3/scan_in[3]``), where the first trial of this
release fell 1.7 ps short on that reading.

Not done or not checked:

* Long runs on M7, buffer spacing from the wire's RC, a designed top trunk
  and useful skew (see the trials above and the README's open items).
* ``.ci/run`` was run here, with an empty home folder, on commit
  ``709b3ad`` (9 of 9 steps passed) and not again on ``d74a83a``, whose
  changes lie outside what it runs.
* In the release clone, ``make bench`` passed its twelve runs in the
  simulator, and ``make model`` passed all four model runs (message, tag
  pipeline, hold, and hold progress on a three-entry copy). ``make
  model-faults`` was not run.
