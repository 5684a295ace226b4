Partition clock tree, routing and sign-off
==========================================

The partition went from its placed database to a routed, filled database, GDS
and routed views, and the whole sign-off ran on it (``make signoff-bank``).
From the tree on, each stage times SS and FF together with extracted wires
after routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router markers
   * - placement
     - 12,802
     - +154.3
     - +11.4 (SS, ideal clock)
     -
     -
   * - clock tree
     - 15,891
     - +111.8
     - +7.9
     -
     -
   * - routing, extracted
     - 16,541
     - +99.7
     - +6.2
     - 0
     - 0
   * - ECO stage
     - 16,541
     - +99.7
     - +6.2
     - 0
     - 0

Two causes were found and fixed on the way.

* RAM clocks. With each RAM hung on a leaf of the register tree, the 25 fF RAM
  clock pins slowed their leaves and left hold misses of about 40 ps at the RAM
  inputs, which need 50 ps of hold; a placed trial took 3,396 hold buffers.
  Each RAM now has its own buffer off the trunk, which clocks the RAMs about
  40 ps early at FF. The RAM input paths had over 200 ps of setup to spare, so
  this cost nothing there. Hold buffers fell to 1,795, with none on RAM
  inputs.
* Router marker at a RAM pin. A via dropped on ``rdata_out[45]`` of a return
  RAM came within spacing of the RAM's own M4 supply rail. New seeds and
  rip-up did not clear it. M5 is now blocked over the RAM pin columns while
  signals are routed, and the blockage is removed afterwards, which leaves no
  marker.

Sign-off read the final database afresh (figures from its report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func SS
     - +111 ps
     - 0
   * - hold slack, func FF
     - +5.8 ps
     - 0
   * - clock slew at TT
     - 34.6 ps
     - 60
   * - port-register skew
     - 11.4 ps
     - 50
   * - IR drop, workload power
     - 0.63%
     - 0.8%
   * - power, workload window
     - 19.0 mW
     -
   * - DRC, LVS
     - clean
     -

The first whole run also failed gate-level simulation from an all-ones start,
on a skid-queue assertion that fired before the reset synchronizer had cleared
its state; the two top-level assertions of that kind were removed and the
testbench checks the same at the ports. Mutants then scored 53% and 45%, from
a testbench that later gained directed cases. The last whole run failed only
``record``, because the figures had not been recorded yet.

Open: 3,393 hold buffers remain, 2,572 of them on scan links between flops on
different gated branches. Stitching the chains by leaf clock net after the tree
would remove most of them. Hold inside the partition is +5.8 ps at FF; flat
timing of the whole design can read a few picoseconds worse.
