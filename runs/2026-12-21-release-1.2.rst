Release 1.2: a 1.1 GHz grade on one layout, with spare cells
=============================================================

Release 1.2 signs off one layout per level at two speed grades, the 1.0 GHz
part and a 1.1 GHz grade (``clk`` 0.909 ns, ``lite_clk`` 1.818 ns, shift at
100 MHz), and carries spare cells for later metal-only changes. The RTL,
testbench, outline, uncertainty, derates and port budgets are unchanged.
The diagnosis of release 1.1 at 0.909 ns came first (run record "Release
1.1 timed and analysed at 1.1 GHz"), then the top's drop (run record "Static
drop of the top at the middle channel"). Trial runs below came from working
trees, each level through routing and then sign-off's ``timing`` group at
0.909 ns alone; the release figures come from a fresh clone with an empty
build folder.

What changed
------------

* Every layout stage repairs to 0.909 ns, the faster grade's period. The
  constraints take the period as a mode variable; each grade has its own
  sign-off configuration per level, and the 1.1 GHz top takes its
  partitions from the partition's 1.1 GHz run.
* Twelve groups of 14 spare cells in each partition copy (168) and 36 at the
  top (504), placed after global placement, legalised and locked (run
  record "Spare cells").
* Each channel of the top's grid takes a second M5 pair halfway between the
  regular ones, where the fill broadcast's branch buffers had set the top's
  worst drop.
* The own checks, the hand-off and the IR maps run at both grades.

Trials
------

Flow figures are the flow's own timing at 0.909 ns (SS, estimated clock
wires up to the tree, extracted after routing); sign-off rows are its
``timing`` group at 0.909 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition
     - Top
     - Taken
   * - release 1.1 layout (flow at 1.0 ns), sign-off at 0.909 ns
     - +40.9 / +10.1 ps
     - +0.7 / +7.6 ps; flat -2.0 ps
     - the diagnosis
   * - repair to 0.909 ns, no spares: flow after routing
     - +88.4 ps, 14,161 cells, SLVT 5.0%
     - placement +30.9, tree +29.9, route +61.8 ps, 47,654 cells, SLVT 22.9%
     - yes
   * - the same, sign-off setup / hold at 0.909 ns
     - +97.3 / +9.9 ps
     - +65.6 / +8.5 ps (worst setup ``m_axi_rdata[102]`` into the fill
       distribution; the AXI4 read ready path +72.5 ps)
     -
   * - spares, repaired to 1.0 ns: sign-off at 1.0 ns
     - +124.6 / +7.7 ps
     - +78.0 / +7.9 ps
     - yes (spare cells)
   * - spares and repair to 0.909 ns: flow
     - +78.4 ps, 14,893 cells
     - placement -30.5, tree -2.0, route +33.0 ps
     - yes
   * - the same, logic placed again around the locked spares (incremental
       global placement after locking them)
     - placement +82.8 ps (+90.6 without), route +73.2 ps
     - placement -40.4 ps (-30.5 without), stopped
     - no
   * - spares, repair to 0.909 ns and the channels' M5 pairs: flow
     - as above
     - placement -15.0, tree +10.4, route +62.0 ps, 49,192 cells, SLVT 26.2%
     - release
   * - the channels' M5 pairs alone on release 1.1's placement, sign-off
       ``power`` and ``ir`` at 1.0 GHz
     -
     - 1.18% VDD / 1.21% VSS (1.43 / 1.39% before)
     - yes

Closing at 0.909 ns gave every group at least 65 ps at that period on the
trial, so the top's clock trunk, useful skew on the miss arbiter and moving
its registers were not needed and were not tried. The hold repair that had
put four delay cells on the AXI4 read ready path now keeps the faster
grade's setup, and the path went from +0.7 to +72.5 ps at 0.909 ns.

With the spares the top's placement lost about 60 ps against the trial
without them, and its synthesis differed too (31,178 against 31,226 cells),
since the partition's views changed with the partition's own spares. The
worst path at placement was then the scoreboard's done flags into the
gather's read valid, which runs 200 um along the spine. Placing the logic
again around the locked groups made placement worse at both levels, so it
was not kept; the routed top recovered to +62.0 ps in the flow.

Hold buffers
------------

The partition's hold buffers rose from 266 in release 1.1 to 995 in each
copy, and the top's from 1,635 to 1,826, both inside their goals (2,000 and
7,000). Each change alone left the partition near release 1.1: repair to
0.909 ns without spares gave 325, spares repaired to 1.0 ns gave 324. The
two together gave 995. We did not trace which paths took the other 670.

Release run
-----------

A fresh clone of commit ``fcb4740`` with an empty build folder ran ``make
signoff`` with ``--record``, which rebuilt both levels, signed off all four
configurations and ran the own checks, then ``signoff run --release`` for
each configuration. All four gave SIGNOFF PASS in both passes. In the first
pass the own flat-timing check stopped in every session that measures the
partition inputs: the spare flops' clock pins, tied low, have an infinite
clock arrival, and the mean of early and late gave a domain error. Commit
``cb76997`` leaves the spare flops out of the reference and stops on any
other register without a finite arrival; it changes no layout or sign-off
input. The clone was brought to ``8abf423`` (the fix and the records since)
and ran the own checks and their faults, all passing, then the size
breakdown, the pictures and the bench. ``make handoff`` stopped there in its
flat clock session: 1,768
spare outputs without wires took it over 1% of the drivers without wires.
Commit ``d2b4be1`` counts only drivers with loads there, as the flat check
does (seen to fail once with the limit at 0.01%: 43 loaded drivers without
wires at the top), and the clone, brought to it, ran ``make handoff`` and
``make handoff-faults``, both passing. The partition's timing views carry
no period (written at 1000 and 909 ps they are identical), so one set serves
both grades; the top's views agree with flat timing within 0.87 ps at SS and
FF. The hand-off holds each grade's SDC per corner, timing reports per mode
and corner, power tables and IR maps under ``1000/`` and ``1100/``.

Sign-off excerpts (``runs/excerpts/``):

::

  --record:
    SIGNOFF PASS tl1_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tl1_bank_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS erne_tl1: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS erne_tl1_1100: 30 passed; not applicable: frozen, antenna, faults, record
  --release:
    SIGNOFF PASS tl1_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tl1_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS erne_tl1: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS erne_tl1_1100: 31 passed; not applicable: frozen, antenna, faults

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of its release run (commit ``d74a83a``);
1.2's come from the release run above. Timing is sign-off's (setup at SS,
hold at FF) and the flat check's; clock figures come from the hand-off's
clock report (routed netlists, sign-off's parasitics, no derates), power
from the hand-off's power tables at TT, and the drop from sign-off's ``ir``
and ``make check-ir-combined`` (whole die at 1.25 times each grade's power).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition cells: synthesized kept / clock tree / hold / port / repair
       buffers / repair logic / ties
     - 11,914 / 413 / 266 / 517 / 604 / 93 / 127
     - 11,896 / 426 / 995 / 517 / 638 / 126 / 127
   * - partition placed cells, spares apart
     - 13,934
     - 14,725 and 168 spares
   * - top cells: synthesized kept / clock tree / hold / port / repair
       buffers / repair logic / ties
     - 30,600 / 1,112 / 1,635 / 1,417 / 13,764 / 763 / 38
     - 29,949 / 1,164 / 1,826 / 1,420 / 13,129 / 1,164 / 36
   * - top placed cells, spares apart
     - 49,329
     - 48,688 and 504 spares
   * - placed cells in all, spares apart
     - 160,801
     - 166,488 and 1,848 spares
   * - ``clk`` at all flops, SS, min / mean / max (spread)
     - 316.5 / 344.2 / 377.0 (60.5)
     - 297.8 / 326.6 / 358.3 (60.5)
   * - ``clk`` at all flops, FF
     - 196.0 / 218.8 / 247.1 (51.1)
     - 185.7 / 210.8 / 238.5 (52.8)
   * - ``clk`` at the RAMs, SS / FF, mean
     - 278.8 / 183.7
     - 273.8 / 185.9
   * - ``lite_clk`` at its flops, SS / FF, mean
     - 329.5 / 213.2
     - 291.2 / 185.8
   * - partition alone from its pin, SS, min / mean / max (spread)
     - 145.8 / 163.7 / 184.5 (38.7)
     - 142.8 / 158.4 / 176.3 (33.5)
   * - partition alone from its pin, FF
     - 86.6 / 101.2 / 116.7 (30.1)
     - 85.4 / 99.4 / 114.6 (29.2)
   * - setup / hold, partition, 1.0 GHz (ps)
     - +131.9 / +10.1
     - +175.9 / +10.2
   * - setup / hold, partition, 1.1 GHz (ps)
     - +40.9 / +10.1 (timed only)
     - +85.3 / +10.2
   * - setup / hold, top, 1.0 GHz (ps)
     - +91.7 / +7.6
     - +97.9 / +8.0
   * - setup / hold, top, 1.1 GHz (ps)
     - +0.7 / +7.6 (timed only)
     - +52.4 / +8.0
   * - setup / hold, flat, 1.0 GHz (ps)
     - +89.0 / +7.6
     - +101.8 / +8.0
   * - setup / hold, flat, 1.1 GHz (ps)
     - -2.0 / +7.6 (timed only)
     - +56.0 / +8.0
   * - ``scan_en`` tree, hold at FF, flat (ps)
     - +36.4
     - +36.2
   * - earliest partition input after the reference clock, FF: functional /
       scan (ps)
     - +43.7 / +17.5
     - +33.8 (``u_bank2/req_line[26]``) / +2.3 (``u_bank3/scan_in[1]``)
   * - power at 1.0 GHz, TT: RAMs / clock tree / registers / other logic (mW)
     - 114.11 / 13.29 / 28.66 / 37.92
     - 114.12 / 13.22 / 28.71 / 38.15
   * - power at 1.0 GHz as sign-off counts it (mW)
     - 193.51
     - 194.20
   * - power at 1.1 GHz: RAMs / clock tree / registers / other logic (mW)
     - not run
     - 125.53 / 14.52 / 31.55 / 41.89
   * - power at 1.1 GHz as sign-off counts it (mW)
     - not run
     - 213.46
   * - static drop VDD / VSS, partition, 1.0 / 1.1 GHz
     - 0.47 / 0.44%; 0.51 / 0.48%
     - 0.47 / 0.40%; 0.51 / 0.44%
   * - static drop VDD / VSS, top, 1.0 / 1.1 GHz
     - 1.43 / 1.39%; about 1.57% (estimate)
     - 1.26 / 1.23%; 1.38 / 1.35%
   * - static drop VDD / VSS, whole die at 1.25 times, 1.0 / 1.1 GHz
     - 2.05 / 2.06%; not run
     - 2.06 / 2.03%; 2.26 / 2.23%

Goals of release 1.2, all met:

* SIGNOFF PASS for all four configurations with ``--record`` and with
  ``--release``; every own check passes at both grades and fails on its bad
  input (``make check-faults``: 11 of 11; ``make handoff-faults``).
* 1.1 GHz: flat setup +56.0 ps (at least 0), flat hold +8.0 ps (+6.8),
  ``scan_en`` hold +36.2 ps (+27.3), partition inputs over their minimums,
  combined drop 2.26% (3%); hold +10.2 ps (+7.1) and +8.0 ps (+6.8);
  ``period_ns`` 0.909 at both levels.
* 1.0 GHz: setup +175.9, +97.9 and +101.8 ps flat (+80.0, +55.0, +48.0);
  power 194.20 mW (at most 197.4); hold buffers 995 and 1,826 (2,000 and
  7,000); SLVT 5.3% and 26.2% (35%).

Weaknesses found in this release and not fixed:

* The partition's hold buffers (see Hold buffers above); by unit, 467 feed
  the data stage (65 in release 1.1), mostly on its paths into the RAMs.
* ``lite_clk`` reaches its flops 35.4 ps before ``clk`` reaches the mean of
  all flops at SS (14.7 ps in release 1.1). The flow inserts delay in front
  of the ``lite_clk`` tree until the two are within half a buffer on its own
  estimate, and the routed clocks differ from it; sign-off passes the pair
  at both grades, but the gap was not traced.
* The earliest scan input of a partition copy now comes 2.3 ps after the
  reference clock, 12.3 ps over the -10 ps that the partition's constraints
  take (17.5 ps in release 1.1).
* The top's placement with spares was about 60 ps worse at 0.909 ns than
  without them before routing recovered it (Trials).
