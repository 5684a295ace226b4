Closure and release 1.0
=======================

A reading of the signed-off layouts, constraints and records found five
things to mend, each mended at its cause. Both levels were then rebuilt from
a fresh clone with an empty build folder on commit ``df08d7b`` and signed
off, first with ``--record`` and then with ``--release``, and the hand-off
set was built from those runs. The RTL did not change.

scan_en was timed nowhere
-------------------------

Both sign-off modes hold ``scan_en`` by case analysis, and the top's ECO had
lifted the case only to repair slew and load, with a false path on the port.
The flat timing check gained the mode ``shift_enable`` (10 ns, ``scan_en``
free, 5 ns of external delay), which reports the worst path from the port and
fails unless all 50,619 test enables are reached. On the signed-off layouts
it found one hold miss:

::

  FLAT shift_enable fast  setup   3522.0 ps  hold    -23.5 ps
  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_xbar.u_input.port_data[81]$_DFF_P_
   213.9  213.9   clock network delay (propagated)
    27.8  243.4 v rebuffer1/Y (BUFx2_ASAP7_75t_L)
   256.3  256.3   clock network delay (propagated)   (capture)

A repair buffer next to the port drove that flop directly, and its clock
came 42 ps after the mean. The ECO now leaves only setup of ``scan_en`` out
(it changes only in shift, where the flat check times it) and repairs its
hold. The round put four hold buffers at the tree's root (62,755 to 62,763
cells). After it:

.. list-table::
   :header-rows: 1

   * - scan_en paths
     - Before
     - After (release run)
   * - hold, FF
     - -23.5 ps
     - +27.3 ps
   * - setup, SS
     - +2,516.9 ps
     - +2,423.5 ps
   * - test enables reached
     - 50,619 of 50,619
     - 50,619 of 50,619

Global-route overflow
---------------------

The route stages now print the router's congestion table for each global
route, and the make step writes the overflow to ``reports/06_route.overflow``
and removes the stage's database if it can't read it. In the release run the
partition routed with 16 and then 25 tracks over the adjusted capacity and
the top with none; no edge lacked real tracks. Re-runs of two earlier
commits filled the run table where the rows' cell counts were repeated.

Size
----

``make size-breakdown`` splits each level's cells into synthesis by unit and
what the layout added; the table and the reasons are in the specification
(Cells from synthesis to layout). Of the 31,484 cells that the layout added
at the top, 16,634 are repair buffers on long wires and 11,830 hold buffers.

Other findings
--------------

* The combined IR check derived the supply from the report's rounded
  figures and read u_bank2's VDD drop as 2.138% where the voltage table
  gives 2.083%. It now takes the supply as given.
* ``make signoff`` from a clean checkout did not build the top's bump feed
  points, which the ``rebuilt`` check reads (seen in the first release
  attempt, which was stopped and rerun on the fixed commit).
* ``--release`` and ``--record`` can't be given to one run, so the recorded
  runs came first and the release runs after them.

Release run
-----------

Commit ``df08d7b``, cloned into an empty folder with an empty build folder.
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` built both levels,
signed each off and ran the own checks in 64 minutes; ``signoff run
--release`` then ran at each level on the same build. Excerpts are in ``runs/excerpts/``.

::

  SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS erne_tl1: 30 passed; not applicable: frozen, antenna, faults, record
  make signoff: every level signed off and every own check passed
  SIGNOFF PASS tl1_bank: 29 passed; not applicable: frozen, antenna, levels, goals, faults   (--release)
  SIGNOFF PASS erne_tl1: 31 passed; not applicable: frozen, antenna, faults                (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (README at ``6a27796``)
     - Release run
     - Why it moved
   * - setup, SS, partition / top
     - +80.0 / +55.8 ps
     - +80.0 / +55.0 ps
     - the top's ECO now repairs hold on the ``scan_en`` tree, and its
       routing moved nearby wires (the worst path, ``m_axi_arready`` into the
       miss arbiter, is the same)
   * - hold, FF, partition / top
     - +7.1 / +6.8 ps
     - +7.1 / +6.8 ps
     -
   * - flat timing, SS setup / FF hold
     - +46.2 / +6.8 ps
     - +48.0 / +6.8 ps
     - as for the top's setup
   * - ``scan_en``, SS setup / FF hold
     - not timed (-23.5 ps hold when first timed)
     - +2,423.5 / +27.3 ps
     - new mode of the flat check, ECO hold repair
   * - IR per rail, partition / top
     - 0.47% / 0.42%, 1.20% / 1.27%
     - the same
     -
   * - combined IR at 1.25 times, VDD / VSS
     - 2.14% / 2.08%
     - 2.08% / 2.08%
     - the check no longer derives the supply from rounded figures
   * - power, TT
     - 19.1 / 199.3 mW
     - 19.1 / 199.3 mW
     -
   * - cells, partition / top
     - 17,129 / 62,755
     - 17,129 / 62,763
     - four hold buffers at the root of ``scan_en`` and their neighbours
   * - mutants, partition
     - 26 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - the victim check in every set, the way-hold phase of ``replay``
   * - mutants, top
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - the invalidate between two replays of one way
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
     -

The own checks all passed: scan shift through all 37 chains (49,714 flops),
four-state reset (no unknown output in 32 cycles), SLVT 3.4% at the top, 0.3%
in the partition and 1.2% flat, utilization 53.0%, channels 9.792 um, flat
timing in three modes and combined IR. ``make check-faults`` and ``make
handoff-faults`` saw each check fail on its bad input. ``make handoff``
built the whole hand-off set in about 5 minutes beside the release runs.


In the same clone after the sign-off, ``make bench`` passed its twelve runs
in the four-state simulator and ``make model`` passed all four model runs:

::

  model: message passed in 42 s: 1483625 states, 7658566 rules fired in 42s.
  model: tag_pipe passed in 60 s: 470049 states, 2117199 rules fired in 60s.
  model: hold passed in 122 s: 2596645 states, 23653926 rules fired in 122s.
  model: hold_progress passed in 38 s: 139526 states, 1261839 rules fired in 38s.

Not run or not checked: the release runs read the same build as the recorded
ones and were not repeated from another clone; ``make model-faults`` was not
run in the release clone (it passed on the same models before the release
commit); CI runs on the landed commit, not in this record.
