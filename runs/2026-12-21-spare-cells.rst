Spare cells in both levels
==========================

Release 1.2 adds spare cells for metal-only changes to both levels. Each
group holds 14 RVT cells on one tie-low cell (two inverters, two buffers,
two NAND2, two NOR2, an AO22 with an inverter as the mux, an XOR2 and two D
flops). The groups are placed after global placement and scan stitching,
legalised with the logic and locked. The integration notes list them by
group and place.

What was run:

- ``make final-bank`` on release 1.1 (commit 6ec5b6f) as the reference, then
  on each step of the spare cells, and ``make equiv-bank``.
- ``make final-top`` with the spares at both levels.
- ``signoff run`` on the partition with ``--only logic,layout`` and with
  ``--only gatesim,lvs,timing``, and on the top with ``--only
  logic,placement,routing,lvs`` and with ``--only timing``.
- The own checks ``check-scan-bank``, ``check-scan-top``, ``check-vt``,
  ``check-utilization`` and ``check-channels`` on the final layouts, and
  ``fault-scan``.

Placement of the groups
-----------------------

The first arrangement took an exact count of ten groups in the partition by
dropping two sites of a regular 18 x 21 um grid, which left the grid uneven.
That run stopped in detailed routing with three markers on M4, at the pin
edge of the east data RAM (``u_data_stage.u_ram_b.u_ram`` pin ``rd_out[42]``),
between a data net and a gated clock's trunk:

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: net:_05050_ net:clknet_0__05520_
   	bbox = (76.0670, 41.6640) - (76.0930, 41.6880) on Layer M4
   [WARNING DRT-9910] 3 violations are left after 17 rounds; this call does not close the route.

No spare stood within 4 um of the markers. A second routing pass and the
router's mending left the same three. The grid step now takes, of the grids
from coarse to fine, the one whose free sites come nearest to the aim, so
the sites stay evenly spaced. An aim of ten gives twelve groups in the
partition, and that layout routed clean. An aim of 35 gives 36 at the top,
twelve along each strip and the spine.

The spares did not move from their places at global placement, and all of
them reached the final DEF at both levels (168 and 504, every one FIXED).
Every saved stage counts them against the number placed. The check fails on
a spare taken out (``167 in the layout, 168 placed``) or unlocked
(``spare_g04_nand2_1 is PLACED, not locked``). The spare flops could not be
taken out at all while their tie net is dont_touch (ODB-0372).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 reference
     - with spares
   * - partition cells at 07_eco (spares included)
     - 13,934
     - 14,179 (168 spares)
   * - partition setup, SS, flow / sign-off (ps)
     - +118.3 / +131.9
     - +106.1 / +124.6
   * - partition hold, FF, flow / sign-off (ps)
     - +10.5 / +10.1
     - +9.9 / +7.7
   * - partition power, sign-off (mW)
     - 18.75
     - 18.89
   * - top cells at 07_eco (spares included)
     - 49,329
     - 50,111 (504 spares)
   * - top setup, SS, flow / sign-off (ps)
     - +91.9 / +91.7
     - +72.7 / +78.0
   * - top hold, FF, flow / sign-off (ps)
     - +8.1 / +7.6
     - +8.0 / +7.9

The spares themselves draw 19 nW in each partition copy (sign-off's
instance power). The other changes follow from the new placement: the
partition's placement changed its views, which changed the top's synthesis
(31,221 cells against 31,279), and the top's own setup at placement fell
from +92.9 to +9.0 ps before the top's spares went in, and to -11.6 ps with
them. The clock tree stage brought it back to +21.2 ps and routing to
+72.7 ps. Synthesis with the release 1.1 Liberty set and the new views gave
the same netlist, so the RVT Liberty that the flow now reads for the spares
is not the cause.

Sign-off passed every check that was run at both levels, structure,
equivalence, crossings, gatesim, placement, routing, LVS and timing
included, with no entry for the spares. Both levels meet their setup and
hold goals, but with less in hand: the partition's hold is +7.7 ps against
7.1 ps, and the top's setup +78.0 ps against 55 ps. The top's power, drop,
DRC and gatesim were not run, and neither was the partition's DRC or any
whole sign-off run with ``--record``. Eight partition copies at the new
power would bring the top to about 194.6 mW, over its goal of 194 mW, if the
top's own share stays as in release 1.1.
