Top routing
===========

The top was taken from its placed database through the clock tree, routing
and the scripted ECO stage to a merged GDS, on the partition's views. Timing
below is the flow's own, with wires extracted after routing and SS and FF
loaded together; the top's whole sign-off has not passed yet, so these figures
are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - WNS SS (ps)
     - Hold FF (ps)
     - Router markers
   * - first routing
     - clock tree
     - 57,443
     - +31.0 (ideal wires)
     - +5.3
     -
   * - first routing
     - routed, extracted
     - 57,921
     - +20.5
     - +5.3
     - 0
   * - second routing
     - routed, extracted
     - 61,060
     - +69.2
     - +6.7
     - 0
   * - last routing
     - routed, extracted
     - 60,691
     - +26.2
     - +8.0
     - 0

Routability. The trial placement could not be routed (11,304 overflow edges,
most of them east-west demand over the partitions, where the top has no
east-west layer). Two causes were found. The router's own repair buffered
nearly every net that crosses a partition on M7 against crosstalk, which no
limit asks for: 16,000 nets and 17,000 buffers at the first global route, and
those buffers could only be legalized in the channels and the spine. The
repair is now left out from the clock tree on (a router hook in the tools
folder). The global route of the last run reported an overflow of 26 after
its incremental pass and went on to reroute around it; its final overflow was
not read from the log. Detailed routing ended with no marker and no antenna
violation.

Not run or not read: the top's whole sign-off, its IR drop, the combined IR
drop of the hierarchy and the flat timing across it. The overflow of the first
routing runs was not recorded.
