Runs
====

One row for each run that decided something. Timing is at SS for setup and at
FF for hold once both corners are timed (placement rows: SS, ideal clocks,
estimated wires). Overflow is in global-route edges for the trial placements,
whose routes were run by hand. For routed runs it is the tracks over the
router's adjusted capacity at the first and the last global route of the
route stage (first / last), read from the stage's congestion tables; an
edge that lacked real tracks at the first global route is noted, and none
lacked them at the last. DRC counts router markers or sign-off DRC
violations. Area is standard-cell area.

The route stage printed its congestion tables only from the closure runs on.
The overflow of earlier rows comes from re-runs of their commits on the same
machine with the tables printed, marked (re-run) where the re-run gave the
row's cell count. The top's re-runs stopped after the route stage, so their
count was compared with the ECO stage's of the row, which can only add
cells. Rows whose runs could not be repeated say so.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - first synthesis, depths 12, 16, 24
     - partition
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 9,665 / 10,454 / 11,503
     -
     - first synthesis
   * - trial placement, depth 16
     - partition
     - detailed placement
     - +157.7
     - 0
     - +11.4
     -
     -
     - 11,556
     - 2,410
     - partition trial placement
   * - trial placement, depth 24
     - partition
     - detailed placement
     - +154.3
     - 0
     - +11.4
     -
     -
     - 12,802
     - 2,674
     - partition trial placement
   * - routing and sign-off
     - partition
     - GDS, SIGNOFF PASS
     - +111
     - 0
     - +5.8
     - not logged; an earlier machine
     - 0
     - 16,541
     - 3,000
     - partition clock tree, routing and sign-off
   * - trial placement, first floorplan
     - top
     - detailed placement
     - +9.1
     - 0
     - -4.0
     - 25,024
     -
     - 53,947
     - 9,262
     - top trial placement and routability
   * - trial placement, fill left free
     - top
     - detailed placement
     - +36.3
     - 0
     - +10.9
     - 11,304
     -
     - 57,607
     - 9,394
     - top trial placement and routability
   * - routing, first
     - top
     - routed, extracted
     - +69.2
     - 0
     - +6.7
     - not logged; an earlier machine
     - 0
     - 61,060
     - 8,848
     - top routing
   * - routing, last
     - top
     - routed, extracted
     - +26.2
     - 0
     - +8.0
     - not logged; an earlier machine
     - 0
     - 60,691
     - 8,797
     - top routing
   * - flow on a new machine
     - partition
     - ECO stage, SIGNOFF PASS
     - +111.4
     - 0
     - +5.8
     - 10 / 13 (re-run)
     - 0
     - 16,541
     - 3,000
     - RTL freeze and sign-off of both levels
   * - flow on a new machine, physical sign-off checks
     - top
     - ECO stage, sign-off without function
     - +62.4
     - 0
     - +7.1
     - 0 / 0 in a re-run that did not repeat the row (62,843 cells at its route stage)
     - 0
     - 61,865
     - 8,925
     - RTL freeze and sign-off of both levels
   * - C2 hold, trial-netlist floorplan
     - partition
     - ECO stage
     - +56.9
     - 0
     - +6.3
     - 10 / 8 (re-run)
     - 0
     - 16,993
     - 3,053
     - RTL freeze and sign-off of both levels
   * - C2 hold, trial-netlist floorplan
     - top
     - ECO stage
     - +27.9
     - 0
     - +7.8
     - 0 / 0 (re-run, 61,454 cells at its route stage)
     - 0
     - 61,929
     - 8,861
     - RTL freeze and sign-off of both levels
   * - freeze run
     - partition
     - GDS, SIGNOFF PASS
     - +80.0
     - 0
     - +7.1
     - 16 / 25 (re-run)
     - 0
     - 17,129
     - 3,061
     - RTL freeze and sign-off of both levels
   * - freeze run, final
     - top
     - GDS, SIGNOFF PASS
     - +55.8
     - 0
     - +6.8
     - 0 / 0 (re-run, the row's 62,352 cells at the route stage)
     - 0
     - 62,755
     - 8,980
     - RTL freeze and sign-off of both levels
   * - release 1.0, df08d7b
     - partition
     - GDS, SIGNOFF PASS, release
     - +80.0
     - 0
     - +7.1
     - 16 / 25
     - 0
     - 17,129
     - 3,061
     - closure and release 1.0
   * - release 1.0, df08d7b
     - top
     - GDS, SIGNOFF PASS, release
     - +55.0
     - 0
     - +6.8
     - 0 / 0
     - 0
     - 62,763
     - 8,980
     - closure and release 1.0
   * - 1.1 trial: chains by clock leaf, delay cells, gates resized, skew bound
     - partition
     - routed, sign-off slack and power
     - +141.7
     - 0
     - -0.8 (shift, input minimum 0); +9.0 (func)
     - 7 / 10
     - 0
     - 14,168
     - 2,833
     - release 1.1
   * - 1.1 trial, same
     - top
     - routed, sign-off slack and power
     - +73.4
     - 0
     - +3.9
     - 1 / 1
     - 0
     - 50,273
     - 7,976
     - release 1.1
   * - 1.1 trial: long runs on M6 and M7
     - top
     - detailed route, stopped
     - 
     - 
     - 
     - 0 / 0, 1 edge short at the first
     - 229,631
     - 
     - 
     - release 1.1
   * - 1.1 trial: RTL gates, bound in the partition alone, top hold at 8 ps
     - partition
     - routed, sign-off slack and power
     - +126.5
     - 0
     - +9.4
     - 41 / 10
     - 0
     - 14,105
     - 2,836
     - release 1.1
   * - 1.1 trial, same
     - top
     - routed, sign-off slack and power
     - +81.5
     - 0
     - +7.4
     - 0 / 0
     - 0
     - 50,283
     - 7,943
     - release 1.1
   * - 1.1 trial: scan inputs -10 ps, scan_en hold 30 ps
     - partition
     - routed, sign-off slack and power
     - +138.9
     - 0
     - +9.6
     - 9 / 12
     - 0
     - 14,056
     - 2,835
     - release 1.1
   * - 1.1 trial, same
     - top
     - routed, sign-off slack and power
     - +77.6
     - 0
     - +8.3
     - 0 / 0, 1 edge short at the first
     - 0
     - 50,070
     - 7,942
     - release 1.1
   * - 1.1 trial: through bus on M6 and M7, setup repair to 40 ps
     - top
     - detailed route, stopped
     - 
     - 
     - 
     - 0 / 0, 1 edge short at the first
     - 32
     - 
     - 
     - release 1.1
   * - 1.1 trial: setup repair to 40 ps
     - top
     - routed, sign-off slack and power
     - +65.1
     - 0
     - +8.1
     - 0 / 0, 1 edge short at the first
     - 0
     - 50,141
     - 7,945
     - release 1.1
   * - 1.1 trial: SLVT tree buffers, 20 ps bound
     - partition
     - routed, sign-off slack and power
     - +131.9
     - 0
     - +10.1
     - 9 / 8
     - 0
     - 13,934
     - 2,811
     - release 1.1
   * - 1.1 trial: SLVT tree buffers, no bound
     - partition
     - routed, sign-off slack and power
     - +125.9
     - 0
     - +11.4
     - 8 / 9
     - 0
     - 14,173
     - 2,825
     - release 1.1
   * - 1.1 trial: SLVT trees at both levels
     - top
     - detailed route, stopped
     -
     -
     -
     - not kept / 0
     - 190
     -
     -
     - release 1.1
   * - 1.1 trial: SLVT partition tree, LVT top tree
     - top
     - detailed route, stopped
     -
     -
     -
     - not kept
     - 369
     -
     -
     - release 1.1
   * - 1.1 trial: SLVT partition tree, LVT top tree, a tenth of M7 held
       back
     - top
     - detailed route, stopped
     -
     -
     -
     - 0 / 0
     - 1,113
     -
     -
     - release 1.1
   * - 1.1 trial: SLVT trees, a tenth of M7 held back
     - top
     - routed, sign-off slack and power
     - +91.7
     - 0
     - +7.6
     - 0 / 0
     - 0
     - 49,329
     - 7,828
     - release 1.1
   * - 1.1 trial: same, signal wires estimated as M4
     - top
     - detailed placement, stopped
     -
     -
     -
     -
     -
     - 54,706
     - 9,334
     - release 1.1
   * - release 1.1, commit d74a83a
     - partition
     - sign-off, --record and --release
     - +131.9
     - 0
     - +10.1
     - 9 / 8
     - 0
     - 13,934
     - 2,811
     - release 1.1
   * - release 1.1, same
     - top
     - sign-off, --record and --release
     - +91.7
     - 0
     - +7.6
     - 0 / 0
     - 0
     - 49,329
     - 7,828
     - release 1.1
   * - 1.2 spares: ten groups, grid thinned
     - partition
     - detailed route, stopped
     -
     -
     -
     -
     - 3
     - 13,991
     -
     - spare cells
   * - 1.2 spares: twelve groups on an even grid
     - partition
     - routed, sign-off logic, layout, timing, gatesim, LVS
     - +124.6
     - 0
     - +7.7
     - 4 / 6
     - 0
     - 14,179
     - 2,842
     - spare cells
   * - 1.2 spares: 36 groups along the strips and the spine
     - top
     - routed, sign-off logic, placement, routing, LVS, timing
     - +78.0
     - 0
     - +7.9
     - 0 / 0
     - 0
     - 50,111
     - 7,912
     - spare cells
   * - 1.2 diagnosis: release 1.1's layouts timed at 0.909 ns
     - partition
     - sign-off timing, power, IR at 0.909 ns
     - +40.9
     - 0
     - +10.1
     - 
     - 
     - 13,934
     - 2,811
     - release 1.1 at 1.1 GHz
   * - 1.2 diagnosis, same
     - top
     - sign-off timing, power, IR at 0.909 ns; flat -2.0
     - +0.7
     - 0
     - +7.6
     - 
     - 
     - 49,329
     - 7,828
     - release 1.1 at 1.1 GHz
   * - 1.2 trial: every stage repairs to 0.909 ns
     - partition
     - routed, sign-off timing at 0.909 ns
     - +97.3
     - 0
     - +9.9
     - 4 / 7
     - 0
     - 14,161
     - 2,843
     - release 1.2
   * - 1.2 trial, same
     - top
     - routed, sign-off timing at 0.909 ns
     - +65.6
     - 0
     - +8.5
     - 0 / 0
     - 0
     - 47,654
     - 7,720
     - release 1.2
   * - 1.2 trial: channel M5 pairs on release 1.1's flow
     - top
     - routed, sign-off power and IR (1.18% / 1.21%)
     - +99.5 (flow, 1.0 ns)
     - 0
     - +9.0 (flow)
     - 0 / 0
     - 0
     - 48,858
     - 7,813
     - Static drop of the top at the middle channel
   * - 1.2 trial: spares and repair to 0.909 ns
     - top
     - routed, flow only
     - +33.0 (flow)
     - 0
     - +10.0 (flow)
     - 0 / 0, 2 edges short at the first
     - 0
     - 49,655
     - 7,973
     - release 1.2
   * - 1.2 trial: logic placed again around the locked spares
     - both
     - placement, stopped
     - +82.8 / -40.4 (flow)
     - 0 / -610.7
     - 
     - 
     - 
     - 13,662 / 49,144
     - 
     - release 1.2
   * - release 1.2, 1.0 GHz part
     - partition
     - whole sign-off, ``--record`` and ``--release``
     - +175.9
     - 0
     - +10.2
     - 3 / 8
     - 0
     - 14,893 (168 spares)
     - 2,891
     - release 1.2
   * - release 1.2, 1.1 GHz grade
     - partition
     - whole sign-off, ``--record`` and ``--release``
     - +85.3
     - 0
     - +10.2
     - 3 / 8
     - 0
     - 14,893 (168 spares)
     - 2,891
     - release 1.2
   * - release 1.2, 1.0 GHz part
     - top
     - whole sign-off, ``--record`` and ``--release``
     - +97.9
     - 0
     - +8.0
     - 0 / 0, 2 edges short at the first
     - 0
     - 49,192 (504 spares)
     - 7,942
     - release 1.2
   * - release 1.2, 1.1 GHz grade
     - top
     - whole sign-off, ``--record`` and ``--release``
     - +52.4
     - 0
     - +8.0
     - 0 / 0, 2 edges short at the first
     - 0
     - 49,192 (504 spares)
     - 7,942
     - release 1.2
   * - 1.3 first release pass (commit ``aa9783b``), 1.0 GHz part
     - partition
     - whole sign-off
     - +180.0
     - 0
     - +8.35
     - 
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3, Trials
   * - 1.3 first release pass (commit ``aa9783b``), 1.0 GHz part
     - top
     - whole sign-off, open on hold and power
     - +112.5
     - 0
     - +5.19
     - 0 / 0
     - 0
     - 
     - 
     - release 1.3, Trials
   * - 1.3 trial T1: pair and inputs' hold margins (top ECO)
     - top
     - sign-off ``slack`` and ``electrical``, both grades
     - +112.4 / +39.0
     - 0
     - +6.0
     - 0 / 0
     - 
     - 49,516 (504 spares)
     - 8,001
     - release 1.3, Trials
   * - 1.3 trial T2: ECO hold 15 ps
     - top
     - sign-off ``slack`` and ``electrical``, both grades
     - +112.85 / +37.6
     - 0
     - +9.07
     - 0 / 0
     - 
     - 49,987 (504 spares)
     - 8,038
     - release 1.3, Trials
   * - 1.3 trial T3: ECO hold 12 ps with the pair and inputs' margins
     - top
     - sign-off ``slack`` and ``electrical``, both grades
     - +112.4 / +39.4
     - 0
     - +7.79
     - 0 / 0
     - 
     - 49,642 (504 spares)
     - 8,011
     - release 1.3
   * - 1.3 trial: ``lite_clk``'s delay stage moved 12.5 um (top ECO)
     - top
     - ECO stage, clock figures, sign-off ``slack`` and ``electrical`` at
       1.0 GHz
     - +112.5
     - 0
     - +7.8
     - 0 / 0
     - 
     - 49,668 (504 spares)
     - 8,013
     - release 1.3, Trials
   * - release 1.3, 1.0 GHz part
     - partition
     - whole sign-off, ``--record`` and ``--release``
     - +180.0
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3
   * - release 1.3, 1.1 GHz grade
     - partition
     - whole sign-off, ``--record`` and ``--release``
     - +110.9
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3
   * - release 1.3, 1.0 GHz part
     - top
     - whole sign-off: open with ``--record``, failed with ``--release``, on
       the power goal
     - +112.4
     - 0
     - +7.8
     - 0 / 0
     - 0
     - 49,642 (504 spares)
     - 7,717
     - release 1.3
   * - release 1.3, 1.1 GHz grade
     - top
     - whole sign-off, ``--record`` and ``--release``
     - +39.4
     - 0
     - +7.8
     - 0 / 0
     - 0
     - 49,642 (504 spares)
     - 7,717
     - release 1.3
   * - 1.3.1 trial: mended RTL, flow of release 1.3 (top)
     - top
     - ECO stage, flow's reports at 0.909 ns
     - -10.6
     - -52.5
     - +8.7
     - 0 / 0
     - 0
     - 49,374 (504 spares)
     - 7,889
     - release 1.3.1, Layout
   * - 1.3.1 trial: two useful-skew buffers on the read scheduling registers
     - top
     - ECO stage, flow's reports at 0.909 ns
     - +42.2
     - 0
     - +9.3
     - 0 / 0
     - 0
     - 49,428 (504 spares)
     - 7,911
     - release 1.3.1, Layout
   * - release 1.3.1, 1.0 GHz part
     - partition
     - whole sign-off, ``--record``
     - +180.0
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.1
   * - release 1.3.1, 1.1 GHz grade
     - partition
     - whole sign-off, ``--record``
     - +110.9
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.1
   * - release 1.3.1, 1.0 GHz part
     - top
     - whole sign-off, ``--record``: failed on the hold goal, then open on
       the power and hold goals once hold was listed
     - +97.8
     - 0
     - +1.9
     - 0 / 0
     - 0
     - 49,428 (504 spares)
     - 7,617
     - release 1.3.1
   * - release 1.3.1, 1.1 GHz grade
     - top
     - whole sign-off, ``--record``: open on the hold goal
     - +41.5
     - 0
     - +1.9
     - 0 / 0
     - 0
     - 49,428 (504 spares)
     - 7,617
     - release 1.3.1
   * - 1.3.2: taps aimed and hold padded on sign-off's wires (top)
     - top
     - hold stage, on sign-off's extraction at 0.909 ns
     - +39.4
     - 0
     - +10.5
     - 0 / 0
     - 0
     - 49,485 (504 spares)
     - 7,915
     - release 1.3.2, Change
   * - release 1.3.2, 1.0 GHz part
     - partition
     - whole sign-off, ``--record``
     - +180.0
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.2
   * - release 1.3.2, 1.1 GHz grade
     - partition
     - whole sign-off, ``--record``
     - +110.9
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.2
   * - release 1.3.2, 1.0 GHz part
     - top
     - whole sign-off, ``--record``: open on the power goal
     - +98.4
     - 0
     - +10.5
     - 0 / 0
     - 0
     - 49,485 (504 spares)
     - 7,621
     - release 1.3.2
   * - release 1.3.2, 1.1 GHz grade
     - top
     - whole sign-off, ``--record``
     - +39.5
     - 0
     - +10.5
     - 0 / 0
     - 0
     - 49,485 (504 spares)
     - 7,621
     - release 1.3.2
   * - release 1.3.3, 1.0 GHz part
     - partition
     - whole sign-off, ``--record``
     - +180.0
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.3
   * - release 1.3.3, 1.1 GHz grade
     - partition
     - whole sign-off, ``--record``
     - +110.9
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.3
   * - release 1.3.3, 1.0 GHz part
     - top
     - whole sign-off, ``--record``: open on the power goal
     - +121.8
     - 0
     - +10.1
     - 0 / 0 (2 edges short at the first)
     - 0
     - 48,929 (504 spares)
     - 7,611
     - release 1.3.3
   * - release 1.3.3, 1.1 GHz grade
     - top
     - whole sign-off, ``--record``
     - +40.9
     - 0
     - +10.1
     - 0 / 0 (2 edges short at the first)
     - 0
     - 48,929 (504 spares)
     - 7,611
     - release 1.3.3
   * - release 1.3.4, 1.0 GHz part
     - partition
     - whole sign-off, ``--record``
     - +180.0
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.4
   * - release 1.3.4, 1.1 GHz grade
     - partition
     - whole sign-off, ``--record``
     - +110.9
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.4
   * - release 1.3.4, 1.0 GHz part
     - top
     - whole sign-off, ``--record``: open on the power goal
     - +128.2
     - 0
     - +10.3
     - 0 / 0
     - 0
     - 48,753 (504 spares)
     - 7,575
     - release 1.3.4
   * - release 1.3.4, 1.1 GHz grade
     - top
     - whole sign-off, ``--record``
     - +47.4
     - 0
     - +10.3
     - 0 / 0
     - 0
     - 48,753 (504 spares)
     - 7,575
     - release 1.3.4
   * - release 1.3.4's layout, extra testbench, 1.0 GHz part
     - top
     - whole sign-off, ``--release``: fails on the power goal alone
     - +128.2
     - 0
     - +10.3
     - 0 / 0
     - 0
     - 48,753 (504 spares)
     - 7,575
     - invalidate response
   * - release 1.3.4's layout, extra testbench, 1.1 GHz grade
     - top
     - whole sign-off, ``--release``
     - +47.4
     - 0
     - +10.3
     - 0 / 0
     - 0
     - 48,753 (504 spares)
     - 7,575
     - invalidate response
   * - release 1.3.5, 1.0 GHz part
     - partition
     - whole sign-off, ``--release``
     - +180.0
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.5
   * - release 1.3.5, 1.1 GHz grade
     - partition
     - whole sign-off, ``--release``
     - +110.9
     - 0
     - +8.3
     - 4 / 2
     - 0
     - 13,984 (168 spares)
     - 2,795
     - release 1.3.5
   * - release 1.3.5, 1.0 GHz part
     - top
     - whole sign-off, ``--release``: fails on the power goal (open) and on the recorded setup figure (+128.2 ps)
     - +105.1
     - 0
     - +11.3
     - 0 / 0
     - 0
     - 48,648 (504 spares)
     - 7,595
     - release 1.3.5
   * - release 1.3.5, 1.1 GHz grade
     - top
     - whole sign-off, ``--release``
     - +52.6
     - 0
     - +11.3
     - 0 / 0
     - 0
     - 48,648 (504 spares)
     - 7,595
     - release 1.3.5
   * - release 1.3.5, 1.0 GHz part
     - top
     - whole sign-off, ``--record``: open on the power goal
     - +105.1
     - 0
     - +11.3
     - 0 / 0
     - 0
     - 48,648 (504 spares)
     - 7,595
     - release 1.3.5
