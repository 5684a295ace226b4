Release 1.3.4: the top's layout prices the workload's power
=============================================================

Release 1.3.4 keeps the RTL, the partition and the top's floorplan of
release 1.3.3 and lays the top out again with its placement and repairs
pricing the power of the sustained workload. The release was built at
commit ``8a25608``, in a fresh clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` built both levels
from the RTL and signed off each level at both grades, followed by the own
checks. The same build then ran ``make handoff``, ``make check-clocks``,
``make check-faults CHECK_STAGE=final``, ``make handoff-faults``, ``make
size-breakdown``, the pictures, the IR maps, ``make bench`` and ``signoff
run --release`` for ``tl1_bank``, ``tl1_bank_1100`` and
``erne_tl1_1100``. ``make handoff`` first stopped in its flat clock session
on the west half's tap stage, which has no load in this layout (below);
``make handoff``, ``make check-clocks``, ``make handoff-faults`` and the IR
maps were run again with the clock figures script of commit ``d17097a``,
which changes no layout or sign-off input.

Cause
-----

Release 1.3.3's power at 1.0 GHz was 196.33 mW: 150.94 mW in the eight
partitions and 45.40 mW in the top's own cells (sign-off's ``power``
figures). Against release 1.3.2's top, the cells that the layout adds for
slew and long wires had grown (1,950 slew buffers against 1,616, 436
long-wire buffers against 335), after the strip regions lengthened the
top's wires by about 10%. The placement and the repairs weighed wire length,
timing and area only: a net that toggles every cycle cost them as much as
one that rarely moves.

Change
------

* Commit ``ab361f5`` (tools): the simulator can write a run's signals to VCD
  (``bench_dump``), and ``price_workload`` has the layout tool's placement
  and repairs price the power of a workload from a VCD of the top's ports,
  which the tool plays on the netlist.
* Commit ``8a25608``: a make rule runs the testbench's run ``workload`` at
  1.0 GHz, and ``scripts/port_vcd.py`` cuts the top's ports to the run's
  steady-state window, the one that sign-off's power check reads. The
  stages from global placement to routing price that workload. The ECO and
  hold stages do not.

Trials
------

Each trial laid the top out from release 1.3.3's floorplan (same netlist and
partition) at 909 ps. Power is sign-off's figure for the top's own cells
(``--only power``); the partitions add 150.94 mW in every case.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Kept
   * - release 1.3.3
     - 45.40 mW; +40.9 ps setup at 1.1 GHz on sign-off's parasitics
     -
   * - power recovery after the setup repair on global routes, with the
       route stage's 60 ps margin
     - no cell changed: the worst end stood at +12.2 ps, under the margin,
       and every resize was taken back; stopped
     - no
   * - slack beyond the target given to area and power, from global
       placement on
     - 47,980 cells placed at -0.2 ps; detailed routing stayed at about 400
       markers, 393 of them shorts on M7 over the partitions; stopped
     - no
   * - the strip regions binding the scoreboard's registers alone (221
       registers and clock gates of 1,183 bound cells, against 273 of 1,236)
     - global routing ended with congestion
     - no
   * - the workload's power priced from global placement to routing
     - 44.07 mW; 48,753 cells; +47.4 ps setup and +10.3 ps hold at 1.1 GHz
       on sign-off's parasitics
     - yes
   * - the same, with the registers' clock pins priced and the registers
       lined up for their clocks in placement, and priced in the ECO and
       hold stages too
     - detailed routing at 1,107 markers after five passes, 1,034 of them M7
       shorts; stopped
     - no
   * - as the one before, with 1% of power worth 2% of area and 1% of
       period worth 4% (the tool's price of speed, raised as it asks with
       that price of power)
     - 44.70 mW
     - no

Against release 1.3.3, the kept trial's top lost 0.74 mW in the
synthesized logic, 0.59 mW in slew buffers (1,625 against 1,950) and
0.29 mW in timing repair buffers, and took 0.38 mW more in its output port
buffers.

Release run
-----------

Sign-off with ``--record``, one run at a time with eight jobs (excerpts in
``runs/excerpts/*-record.txt``):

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
     - OPEN on the power goal alone
     - +128.2 / +10.3 ps
     - 195.01 mW (goal 194.2)
   * - ``erne_tl1_1100``
     - PASS
     - +47.4 / +10.3 ps
     - 214.36 mW

With ``--release`` (six jobs, ``runs/excerpts/*-release.txt``): ``tl1_bank``
and ``tl1_bank_1100`` PASS (30 checks), ``erne_tl1_1100`` PASS (31 checks).
``erne_tl1``'s power goal is open, so its ``--release`` run was not made.

Own checks on the same build, all passed: scan shift through every chain,
four-state reset, the raw resets' reach, SLVT share (4.3% partition, 23.0%
top, 9.9% flat), utilization (50.4%), channels, hold buffers (130 a copy,
1,433 at the top), flat timing (setup +119.2 / +47.3 ps at 1.0 / 1.1 GHz,
hold +8.4 ps, ``scan_en`` hold +55.0 ps, earliest partition inputs at FF
32.8 ps functional and 19.5 ps scan after the reference clock), the
combined drop (2.06% at 1.0 GHz, 2.27% at 1.1 GHz, limit 3%), ``make
handoff``, ``make handoff-faults``, every bad input of ``make check-faults``
(15 of 15) and the twelve testbench runs.

``make check-clocks`` met the register spread (45.3 ps over all 49,590
flops at SS), the partition pins' spread (4.0 / 3.6 ps), each copy against
the top's flops (-1.8 to +2.4 ps at SS, +5.5 to +9.2 ps at FF) and
``lite_clk`` (+0.9 / -8.8 ps), and missed the mean insertion (335.0 ps
against 326.6) and the clock tree power (14.589 mW against 13.22). The
mean insertion rose from release 1.3.3's 329.7 ps: at the clock stage three
of the four column taps (columns 0 to 2) had leaves too slow to be fed from
their half's centre and moved onto the trunk's root, and the root's larger
load brings every partition pin about 5 ps later (186.9 to 190.9 ps against
181.7 to 186.1 ps at SS). The west half's tap stage then stays on the
root's net with no load of its own. Sign-off passes it; the hand-off's flat
clock session gave up on it as a clock driver without wires until commit
``d17097a``, which skips clock drivers without loads. That check still
fails on a loaded clock driver without wires: with
``clk_trunk_east_taps_net`` taken out of the top's SS SPEF, the flat
session stopped with "clock driver clk_trunk_east_taps/Y has no wires".

Against the figures of release 1.3 that the release was to return to:
power 195.01 against 195.74 mW (back under it; the goal of 194.2 is still
missed), clock tree power 14.589 against 14.695 mW, spread 45.3 against
45.7 ps. The layouts place 158,777 cells (8 x 13,816 + 48,249) and 1,848
spare cells (``make size-breakdown``).

``.ci/run`` passed with an empty HOME on fresh clones of ``8a25608`` (910 s)
and ``29d80e2`` (866 s), the commit that carries this release's documents.

Sign-off's crossing check was run again (``--only crossings``) on this
release's final DEF with the D pin of ``u_lite_regs.enable`` moved onto the
output of ``u_lite_reset.sync_n``: it passed with the same four crossings,
so ``make check-reset-reach`` still stands in.

Open
----

* Power at 1.0 GHz, 195.01 mW against 194.2; the attempts are listed in
  ``signoff/pending``.
* Mean insertion (335.0 ps) and clock tree power (14.589 mW).
* Placement variants can leave detailed routing with M7 shorts over the
  partitions that it does not clear (two trials above).
