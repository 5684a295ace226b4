Top trial placement and routability
===================================

The top was placed on eight copies of the partition's placed abstract at
1.0 GHz, with the floorplan of the specification: two rows of four, 10 um
channels, a 45 um spine, a 17 um north strip and an 8 um south strip. Timing is
at SS with 5% derates and 30 ps uncertainty, ideal clocks and estimated wires.
Overflow was read from a global route run by hand on the placed database.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ps)
     - Overflow edges
   * - AXI pins grouped, north units and quad pins in the middle
     - +9.1
     - 0
     - 25,024
   * - quad and north regions full width
     - -104.7
     - -4,506
     - 9,895
   * - quad full width, north units in the middle
     - -18.6
     - -142
     - 30,613
   * - same, fill broadcast left free of the north region
     - +36.3
     - 0
     - 11,304
   * - south strip 12 um (reverted)
     - +43.1
     - 0
     - 26,164
   * - placement density 0.35 (reverted)
     - -9.8
     - -9.8
     - 20,417

The RTL changed between some of these runs, so only the last four share one
netlist.

Worst paths. The release choice in ``tl1_scoreboard`` (done decode, the 32 x 32
age triangle and the winner) reaches the gather's read command in one cycle
and was the worst path of the final placement (+36 ps; -100 ps on an earlier
RTL). ``m_axi_arready`` loads about 370 pins in the miss arbiter and ran -340 to
-205 ps until the AR pins were grouped and the arbiter was fenced beside them.
The through bus, about 470 um between its two stages, was -3 ps in one run.

Routability. With 11,304 overflow edges, 8.9% of the die over capacity and a
peak of 382% at the south end of the middle channel, the placement could not
be routed. Most of the demand was east-west over the partitions, where the top
has no east-west layer, and about 2,900 repair buffers had been legalized into
the channels. The clock-tree and routing runs that followed took this up (see
the top routing record).
