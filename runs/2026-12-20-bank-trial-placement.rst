Partition trial placement
=========================

The partition was placed on its designed floorplan at 1.0 GHz: outline
108.864 x 85.86 um, pins on the interface edge, the data RAMs along the far
edge facing each other, the return RAMs near the interface edge, and four scan
chains stitched by location after the first global placement. Timing is at SS
with 5% derates, 30 ps setup uncertainty, ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global placement, depth 16
     - 10,916
     - 67.6%
     - +159.1
     - 0
     - -7.0
   * - detailed placement, depth 16
     - 11,556
     - 68.1%
     - +157.7
     - 0
     - +11.4
   * - detailed placement, depth 24
     - 12,802
     - 71.1%
     - +154.3
     - 0
     - +11.4

The worst path runs from the tag pipe's set-select register through the tag
read and compare to the pseudo-LRU bits in the tag array, about 21 cells and
783 ps. The fill's match against the replay queue, which the specification
calls the hardest path, has over 400 ps to spare, because each entry's way is
kept one-hot.

No run missed the target of -50 ps, so no run changed the RTL. The runs before
the partition's RTL existed used a stand-in netlist with the four RAMs and
some registers, only to bring up the floorplan and grid scripts; their figures
are not kept.

Each stage stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply pin, and each stop was
seen once on a planted fault (the tool log excerpt of those runs is in the
tools folder).
