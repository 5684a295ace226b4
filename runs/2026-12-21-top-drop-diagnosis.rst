Static drop of the top at the middle channel
============================================

The top's static drop rose from 1.20% of 0.7 V in release 1.0 to 1.43% in
release 1.1, with the grid, bumps and outline unchanged, and its worst point
moved to the middle of the spine. The 1.1 GHz grade runs the same layout, and
there the drop scales with the workload's power to about 1.57%, close to the
top's share of 1.6% (specification, IR budget). We traced the drop to its
cause and added grid there.

Runs that gave the figures:

* Release 1.1: the release run on commit ``d74a83a``, its layout and
  sign-off's ``ir`` tables (``VDD.voltage.csv``, ``VDD.current.csv`` and the
  VSS pair).
* Release 1.0: the build of the release run on commit ``df08d7b`` is no
  longer kept, so that commit was built again from an empty build folder,
  both levels, and sign-off's ``power`` and ``ir`` were run on it, with the
  partition's own ``power`` and ``lvs`` run first so that the top counts its
  partitions' power. It gave the release run's figures again: 62,763 placed
  cells at the top, 199.30 mW, and the same worst points (8.40 mV at
  ``u_bank2`` on VDD, 8.92 mV at ``hold41128`` in the west margin on VSS).
* What-if solves: release 1.1's layout with only its grid drawn again by the
  changed grid step, solved by OpenROAD's grid solver with sign-off's own
  script, instance powers and bump points. The same solve on the unchanged
  grid gives release 1.1's 9.99 mV. The solver's drop maps per layer (0.54 um
  bins) come from these solves.
* Trial: commit ``12afb00``, the top built again from its grid stage on,
  with release 1.1's synthesis, floorplan and partition, and sign-off's
  ``power`` and ``ir`` run on it (``signoff run signoff/erne_tl1.toml --only
  power,ir``), and once more at 1.1 GHz (``signoff/erne_tl1_1100.toml``)
  after the partition's own 1.1 GHz ``power`` and ``lvs``.

Sign-off counts a partition's power at the top only from a run of that
partition which read its GDS. A partition run of ``power`` alone is passed
over, and the top then counts its copies at 0 mW, so every partition run
above includes ``lvs``.

Reading the map
---------------

At 194 mW the top's cells stay below 7.8 mV on either rail but in one spot
at the top edge of the spine, where the middle channel (x = 237.3 to
247.1 um) opens into it between ``u_bank1`` and ``u_bank2``. The spot is
about 8 um wide and three VDD rails high, and both rails have their worst
point in it:

::

  VDD  9.99 mV (1.43%) at (241.7, 140.1) um, max_length27239
  VSS  9.73 mV (1.39%) at (241.2, 139.9) um, load_slew29579

Across the spot the drop climbs from the spine's level to the peak within
two rails and falls back as fast (VDD rails, worst cell between x = 240 and
243.5 um). The same rails of release 1.0 are shown for comparison.

.. list-table::
   :header-rows: 1

   * - VDD rail y (um)
     - 137.97
     - 138.51
     - 139.05
     - 139.59
     - 140.13
     - 140.67
     - 141.21
   * - release 1.1 (mV)
     - 5.3
     - 5.4
     - 8.7
     - 9.2
     - 10.0
     - 7.1
     - 5.1
   * - release 1.0 (mV)
     - 4.0
     - 4.0
     - 5.2
     - 7.2
     - 7.8
     - 6.3
     - 4.2

Rows at y = 139.86 um and above exist only in the channel's x range, since
the rows keep 1.08 um from the partitions. The other channel mouths stay
below 7 mV, and the worst point of any partition pin is 8.22 mV on VDD
(``u_bank2``) and 8.50 mV on VSS (``u_bank1``).

Drop along the spine's top rows (y = 136 um and above), the worst cell in
each stretch, VDD, in mV:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0 to 117
     - 117 to 127
     - 127 to 200
     - 200 to 237
     - 237 to 247
     - 247 to 280
     - 280 to 358
     - 358 to 368
     - 368 to 485
   * - release 1.0
     - 5.1
     - 3.0
     - 6.3
     - 4.8
     - 7.8
     - 6.4
     - 6.4
     - 4.2
     - 4.4
   * - release 1.1
     - 4.1
     - 3.8
     - 6.2
     - 6.5
     - 10.0
     - 7.4
     - 6.4
     - 5.4
     - 5.1
   * - what-if, channel pairs
     - 4.1
     - 3.6
     - 6.2
     - 5.9
     - 8.2
     - 6.9
     - 6.4
     - 4.5
     - 5.1
   * - trial
     - 4.2
     - 3.5
     - 6.3
     - 4.9
     - 6.2
     - 6.4
     - 6.0
     - 4.7
     - 5.3

Where the drop arises
---------------------

The solver's drop maps split the 10.0 mV at the worst cell by layer:

.. list-table::
   :header-rows: 1

   * - Node near the worst cell
     - VDD drop (mV)
   * - M9 and M8 over the spot (bump to mesh)
     - 3.2
   * - M7 strap at x = 239.724 um
     - 3.1
   * - M6 strap at y = 138.375 um, from x = 239.2 to 243.5 um
     - 3.5 to 4.7
   * - M5 straps at x = 238.632 and 244.032 um, y = 139.9 um
     - 4.9 and 5.7
   * - M1 and M2 rail at y = 140.13 um, halfway between the M5 straps
     - 10.0

The bump array and the meshes give 3.2 mV, no more than elsewhere in the
spine. The nearest VDD bump is at (217.08, 122.58) um, 30 um away, and the
shortest strap path from its pad runs 9.5 um up the M9 strap at x = 224.582
and 15 um along the M8 strap at y = 140.08 (about 5 ohm of 2 um straps) to
the M7 strap of the channel. The partition pins nearby sit at 7.1 mV
(``u_bank1``) and 8.2 mV (``u_bank2``), on the M7 straps of their copies.
Below M7 every crossing has its via: M7 to M6 with 28 cuts, M6 to M5 with 2,
and each rail to M5 with a stack of 3, 2 and 2 cuts (about 20 ohm). These are
the grid's regular values, the same over the whole top.

The remaining 6.9 mV arise below M7, 5.1 mV of them between the M5 straps and
the cell, in the via stacks and the 0.018 um rails. The rails there carry
far more current than anywhere else in the spine. Power of the top's own
cells per stretch of the spine's top eight rows (y = 138.51 to 140.67 um),
and the current it draws at 0.7 V:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 217 to 227
     - 227 to 237
     - 237 to 247 (mouth)
     - 247 to 257
     - 257 to 267
   * - release 1.0 (uW / uA)
     - 84 / 120
     - 73 / 104
     - 328 / 468
     - 142 / 203
     - 91 / 130
   * - release 1.1 (uW / uA)
     - 63 / 90
     - 104 / 149
     - 512 / 731
     - 110 / 157
     - 65 / 93

The mouth's 21 um2 draw 24 uW/um2 in release 1.1, 14 times the spine's mean
of 1.69 uW/um2. The cells there are repair buffers of the fill broadcast:
the trees from the fill registers in the middle of the north strip come down
the middle channel, and the buffers that split them toward all eight
partitions stand where the channel's keep-out ends. The workload brings a
fill every second cycle.

.. list-table::
   :header-rows: 1

   * - Mouth of the middle channel, y = 138.5 to 140.67 um
     - Release 1.0
     - Release 1.1
     - Trial
   * - powered cells
     - 150
     - 189
     - 108
   * - of them in the fill broadcast's trees
     - 126
     - 164
     - 84
   * - of these SLVT
     - 1
     - 62
     - 16
   * - power (uW)
     - 328
     - 512
     - 204
   * - worst VDD / VSS drop at the mouth (mV)
     - 7.78 / 8.17
     - 9.99 / 9.73
     - 6.18 / 5.90

Release 1.0 against 1.1
-----------------------

The grid is the same in both releases (the grid step's output is identical),
and so are the bump points. What changed is the current at the mouth, which
rose by 184 uW (56%). The fill trees there hold 38 more buffers, 62 of them
SLVT, and they draw 3.0 uW per buffer against 2.5 uW in release 1.0. Most of
the growth comes from the setup repair that follows the clock tree. Cells at
the mouth (not counting fillers, taps and end caps) after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - placement
     - 115 (17 SLVT)
     - 113 (1 SLVT)
   * - clock tree and its repair
     - 151 (5 SLVT)
     - 178 (52 SLVT)
   * - routing and ECO
     - 150 (3 SLVT)
     - 189 (69 SLVT)

We did not trace which change of release 1.1 made that repair work harder on
the fill paths into the partitions. The clock buffers themselves do not stand
in the spot, and neither do the through-bus stages and their repair buffers,
which now stand at a quarter and three quarters of the die, 120 um away.

In release 1.0 the mouth already stood at 7.78 mV on VDD and 8.17 mV on VSS,
below the worst points of that release (``u_bank2`` and ``hold41128``). The
56% more current of release 1.1 took it 2.2 mV higher on VDD and 1.6 mV
higher on VSS, past every other point of the top.

Cause
-----

The worst point of the top is set by the cell density and switching current
at the mouth of the middle channel. The fill broadcast's branch buffers
gather there and draw 14 times the spine's mean current, through a grid that
is regular there: M5 pairs 5.4 um apart, each rail fed by one 20 ohm via
stack per pair, and 5.4 um of rail between them.

The other candidates do not hold. Every via is in place with the grid's
regular cut count. The M8 mesh along the spine's top edge stands at 3.1 to
3.5 mV over the spot and at 4.3 to 4.6 mV over the partitions on either side,
so neither the bump feed nor the partitions' current entering the grid makes
the spot. The channel's own M6 and M7 straps add no more than 1.6 mV.

Fix
---

The grid step gives each channel a second M5 pair halfway between the regular
ones, at least the rows' margin of 1.08 um clear of the partitions: one pair
in the west and the middle channel, two in the east channel. The rails in the
mouth then have a via stack every 2.7 um. The new straps run the whole height
of the channel, so the other channel mouths gain as well (the east channel's
north mouth from 5.4 to 4.5 mV). The west and middle channels give up two M5
straps of 0.12 um each of their 9.79 um, the east channel four. No strap is
thinned and the outline stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - What-if, channel pairs
     - What-if, M5 every 2.7 um
     - Trial
   * - VDD drop, top (mV / %)
     - 9.99 / 1.43
     - 8.22 / 1.17
     - 8.21 / 1.17
     - 8.24 / 1.18
   * - VDD worst point
     - mouth, max_length27239
     - ``u_bank2``
     - ``u_bank2``
     - ``u_bank2``
   * - VSS drop, top (mV / %)
     - 9.73 / 1.39
     - 8.50 / 1.21
     - 8.49 / 1.21
     - 8.50 / 1.21
   * - VSS worst point
     - mouth, load_slew29579
     - ``u_bank1``
     - ``u_bank1``
     - ``u_bank1``
   * - VDD drop at the mouth (mV)
     - 9.99
     - 8.19
     - 8.02
     - 6.18
   * - VSS drop at the mouth (mV)
     - 9.73
     - 8.17
     - 7.91
     - 5.90
   * - power as sign-off counts it (mW)
     - 193.51
     - 193.51
     - 193.51
     - 193.25

On release 1.1's own placement the pairs take 1.8 mV off the mouth on VDD
and 1.6 mV on VSS. That puts the mouth below the partition pins, and the
top's figure becomes the drop at ``u_bank2``'s feed, as in release 1.0. M5
straps every 2.7 um over the whole top gained only 0.17 mV more at the
mouth, because the rest lies in the M6 strap and at the east end of the
mouth's rails, and they would take twice the top's M5. We did not go
further.

The trial placed fewer of the fill trees' buffers at the mouth (108 cells and
204 uW against 189 and 512), so its 6.18 mV there is partly the placement's.
We credit the fix with the what-if's gain. The trial's own figures:

::

  PASS  ir           2 of 2 items passed, 994 s
  drop/VDD  1.1769 % (at most 1.6), 8.24 mV at u_bank2 (302.4, 184.41)
  drop/VSS  1.2144 % (at most 1.6), 8.5 mV at u_bank1 (182.016, 184.41)
  total     193.2 mW on the run test=workload, mode func, corner TT

The trial's layout routed with no overflow at either global route (4 edges
short of tracks at the first, none at the last) and no marker, and its
flow timing stayed in line with release 1.1's (setup +99.5 ps at SS against
+91.9, hold +9.0 ps at FF against +8.1). The bump points did not change, so
``signoff/erne_tl1.bumps.toml`` stands as committed.

At 1.1 GHz the trial's drop stays inside the share as well:

::

  drop/VDD  1.294 % (at most 1.6), 9.06 mV at u_bank2 (302.4, 184.41)
  drop/VSS  1.3353 % (at most 1.6), 9.35 mV at u_bank1 (182.016, 184.41)
  total     212.4 mW on the run test=workload, mode func, corner TT

Not run or not checked
----------------------

* Only sign-off's ``power`` and ``ir`` were run on the trial. Timing,
  routing, DRC, LVS and the combined drop of the hierarchy were not, so the
  trial is no release.
* The what-if solves drew the grid again on a finished layout, whose
  placement the changed grid would not have kept. They are estimates of the
  fix's effect alone.
* The partition pins' drop (``u_bank2`` on VDD, ``u_bank1`` on VSS) is now
  the top's figure and was not analysed here.
* Release 1.1's own layout was not signed off at 1.1 GHz with its
  partitions' power, so its 1.57% there is scaled from 1.43%, not measured.
