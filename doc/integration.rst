erne-tl1 integration notes
==========================

erne-tl1 is the texture L1 cache of one shader core, delivered as one hard
block: the top ``erne_tl1`` with eight copies of the hardened partition
``tl1_bank`` inside. The block is 484.164 x 245.160 um, the outline fixed at
RTL freeze. It uses every metal layer up to M9 (signals up to M7, M8 and M9
for power only), so the chip routes nothing across it. Port behaviour, packing and registers are in the
erne-tl1 interface document, and the design in the erne-tl1 specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``, 1.0 GHz part
     - ``func``, 1.1 GHz grade
     - ``shift``
     - Pin
   * - ``clk``
     - 1.0 GHz (1.000 ns)
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - middle of the south edge, M5
   * - ``lite_clk``
     - 500 MHz (2.000 ns)
     - 550 MHz (1.818 ns)
     - 100 MHz
     - middle of the north edge, M5

The two grades are one layout, signed off at each period. A chip that runs
the block at 1.1 GHz must deliver ``clk`` at 0.909 ns at SS (0.63 V,
100 C) and ``lite_clk`` at 1.818 ns from the same source, with the same
uncertainty as the 1.0 GHz part.

``lite_clk`` must be divided from the source of the core clock, and its rising
edges must coincide at the block's pins with every second rising edge of
``clk``. The block times the two as one synchronous pair and has no
synchronizer between them, so paths in both directions are timed at one
``clk`` period (1 ns, or 0.909 ns in the 1.1 GHz grade). Both
clocks are timed with 30 ps of setup and 8 ps of hold uncertainty, which must
cover each clock's jitter and the skew between the two pins. No clock is
asynchronous to another.

Each partition and the top build their own trees from these pins. The
trees do not depend on the grade, so the figures below serve both. The
chip's tree must balance to the insertion delay below, measured from the
block's clock pins to the register clock pins on the final layouts with
sign-off's parasitics, without derates, each pin driven by a
``BUFx2_ASAP7_75t_R`` (``clocks/clocks.txt`` of the hand-off set, from the
release run).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - ``clk`` at all 49,590 flops, min / mean / max
     - 305.7 / 328.8 / 351.7
     - 209.0 / 225.8 / 241.3
   * - ``clk`` at the top's own 10,558 flops, mean
     - 334.4
     - 225.4
   * - ``clk`` at the 32 RAMs, min / mean / max
     - 250.5 / 259.6 / 268.9
     - 178.8 / 184.2 / 189.9
   * - ``lite_clk`` at its 128 flops, min / mean / max
     - 333.4 / 340.5 / 349.8
     - 216.6 / 221.1 / 226.6
   * - partition alone, from its ``clk`` pin to its flops, min / mean / max
     - 124.9 / 142.1 / 157.7
     - 80.2 / 92.9 / 105.4

These are the figures of release 1.3.5, whose ``clk`` reaches the partitions
through a trunk of equal stages (see Clock tree in the specification). A
chip tree balanced to release 1.2's figures (326.6 ps at SS, 210.8 ps at FF)
must be rebalanced to these: the block clocks its flops 2.2 ps later at SS
and 15.0 ps later at FF on average. The chip must deliver ``clk`` and
``lite_clk`` early by these insertions at each grade, since the trees do not
depend on the period: at 1.0 GHz ``clk`` at 1.000 ns and ``lite_clk`` at
2.000 ns, at 1.1 GHz 0.909 and 1.818 ns, with the two pins' rising edges
coinciding every second ``clk`` edge within the 8 ps of hold uncertainty.
Inside the block, ``lite_clk`` reaches its flops 6.1 ps after the mean of
the top's ``clk`` flops at SS and 4.3 ps before it at FF, within the
pair's timing at both grades. The flops of each copy are clocked between
-7.9 and -6.4 ps from the mean of the top's own flops at SS and between
-0.3 and +1.0 ps at FF. The flat figures above hold the delay of the
``BUFx2_ASAP7_75t_R`` that drives each pin. The top's flow times each
partition on the partition's own view, and the trunk's arrival at the
eight partition pins and the top's views are in the hand-off's
``clocks/clocks.txt``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Pin
     - Neighbours that share it
   * - ``rst_n``
     - ``clk``
     - south edge
     - address unit (``quad_in``), filter unit (``quad_out``), the
       interconnect port on ``m_axi_*``
   * - ``lite_rst_n``
     - ``lite_clk``
     - north edge
     - the AXI4-Lite master on ``s_axil_*``

Both resets are active low and asserted asynchronously. Each goes through its
own synchronizer inside the block, and every other register is reset
synchronously, so the chip must observe the following:

* Hold each reset asserted for at least four cycles of its own clock, with the
  clock running. At power-up assert both.
* The ports of a domain close as soon as its reset is asserted, so no transfer
  is accepted in the cycle in which the reset arrives. They open 3 to 4 cycles
  of their clock after the reset is released.
* The two resets need no order between them. Either may be asserted alone at
  any time, in mid-traffic too.
* A reset of ``rst_n`` alone drops everything in flight: quads, misses and
  outstanding AXI4 reads, which the block forgets. AXI4 requires both ends of
  a link to share one reset, so the interconnect port facing ``m_axi_*`` must
  be in the ``rst_n`` domain and drop its outstanding reads for this port with
  ours. The address and filter units share the reset, since their quads in
  flight are dropped too. The register block keeps running and reads the
  reset values of counters and status.
* A reset of ``lite_rst_n`` alone closes the AXI4-Lite port, drops any
  transaction in progress without a response and returns the configuration
  to its reset values (the cache enabled). The core keeps running.
* A reset may be asserted and released at any time relative to its clock.
  The raw reset reaches only the first two stages of its synchronizer, within
  one period of its clock from the pin. Through the second stage it closes the
  ports' valid and ready pins at once, and it reaches no other register before
  the third stage.

The through bus has no reset and keeps moving through both resets. After
power-up ``ldst_out`` is unknown until two cycles after ``ldst_in`` is driven.

Pins
----

Every signal pin stands on the die edge, on the layers below. The supply
pins are the M9 straps (see Power).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - From the west or south corner (um)
   * - south
     - ``clk``
     - M5
     - 242.076
   * - south
     - ``quad_in_*`` (207 pins)
     - M5, M7
     - 127.9 to 189.1
   * - south
     - ``quad_out_*`` (523 pins)
     - M5, M7
     - 189.5 to 356.5
   * - south
     - ``rst_n``
     - M5
     - 367.5
   * - south
     - ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - M5, M7
     - 2.0 to 457.2
   * - north
     - ``lite_clk``
     - M5
     - 242.076
   * - north
     - ``s_axil_*`` (112 pins), ``lite_rst_n``
     - M7
     - 217.1 to 238.7
   * - north
     - ``m_axi_*`` (341 pins)
     - M5, M7
     - 231.1 to 318.9
   * - west
     - ``ldst_in`` (288 pins)
     - M4, M6
     - 93.96 to 139.05
   * - east
     - ``ldst_out`` (288 pins)
     - M4, M6
     - 93.96 to 139.05

The top's LEF (``erne_tl1.lef``) carries these pins with the shapes of the
final layout, obstructions over the whole outline on M1 to M9, and VDD and
VSS on M9. ``make handoff`` checks it against the final DEF.

Ports
-----

The budget is the external delay at the block's pin, and the rest of the
period, less 30 ps of uncertainty, is used inside. The budgets are the same
in both grades, since the neighbours' delays do not shrink with this block's
clock, so the 1.1 GHz grade leaves 91 ps less inside (182 ps on
``lite_clk``). The block is timed with
every input driven by a ``BUFx2_ASAP7_75t_R`` and a 5 fF load on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget (ps)
     - Inside (ps)
     - Inside at 1.1 GHz (ps)
   * - quad requests
     - ``quad_in_*``
     - south
     - ``clk``
     - 400
     - 570
     - 479
   * - quad results
     - ``quad_out_*``
     - south
     - ``clk``
     - 400
     - 570
     - 479
   * - AXI4 read
     - ``m_axi_*``
     - north, middle 240 um
     - ``clk``
     - 550
     - 420
     - 329
   * - AXI4-Lite
     - ``s_axil_*``
     - north, middle 240 um
     - ``lite_clk``
     - 900
     - 1,070
     - 888
   * - through bus
     - ``ldst_in``, ``ldst_out``
     - west, east, within the spine
     - ``clk``
     - 500
     - 470
     - 379
   * - scan (``shift``, 10 ns)
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``clk``, chain 36 on ``lite_clk``
     - 5,000
     - 4,970
     - 4,970

* Every input is captured in a register before any logic and every output
  comes from a register. The exceptions are the ready inputs
  ``quad_out_ready``, ``m_axi_arready``, ``s_axil_bready`` and
  ``s_axil_rready``, which drive an output register's load enable directly,
  and the valid inputs ``quad_in_valid``, ``s_axil_awvalid``,
  ``s_axil_wvalid`` and ``s_axil_arvalid``, which reach their skid queue's
  ready register through one gate, so they must arrive within the inside
  budget. The valid and ready outputs pass an AND with the port's reset
  state.
* The pins of each AXI channel are kept together within the middle 240 um of
  the north edge, so that the ready inputs reach their registers in time.
* ``ldst_in`` and ``ldst_out`` stand on the west and east edges within the
  height of the spine (y = 93.96 to 139.05 um). ``ldst_out`` equals ``ldst_in``
  exactly two ``clk`` cycles earlier, with no reset and no enable. Stage one
  sits in the spine a quarter of the die in from the west edge, stage two a
  quarter in from the east edge, so that the 288 bits run about 120 um from
  ``ldst_in`` to stage one, 240 um between the stages and 120 um from stage
  two to ``ldst_out``, all in the spine. Both stages are on the scan chains, so ``ldst_out`` carries chain data
  while ``scan_en`` is 1.

Scan
----

The block has full scan with muxed scan flops and 37 chains, which never mix
the two clocks. In ``shift`` both clock ports run at 100 MHz with ``scan_en``
at 1. Capture is timed in ``func`` with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` / ``scan_out``
     - Clock
     - Flops per chain
   * - chain c of bank b
     - 4b + c (0 to 31)
     - ``clk``
     - about 1,220 (estimate)
   * - top
     - 32 to 35
     - ``clk``
     - 2,639
   * - top
     - 36
     - ``lite_clk``
     - 126

* The kit's scan flop has only an inverted output, so every chain inverts its
  data at each flop. Pattern tools must model a chain as n inversions.
* The longest chain (2,639 flops) takes 26.4 us to load at 100 MHz.
* ``scan_en`` goes unregistered to every scan flop and to the test enable of
  every clock gate, which opens every gate during shift. Its tree reaches
  all 50,688 test enables of both levels. Timed with ``scan_en`` free at the
  10 ns shift period and 5 ns of external delay, it has 2,820.5 ps of
  setup slack at SS and 41.1 ps of hold slack at FF (flat timing check,
  release run of 1.3.5). It must be stable around each capture pulse; the block
  times capture in ``func`` with ``scan_en`` at 0.
* The four asynchronous flops of the two reset synchronizers are off the
  chains, and the RAMs are not covered by scan.
* The chains exist only in the laid-out netlists. The RTL ties ``scan_out``
  low, so patterns are made on the hand-off netlist.

Power
-----

The block has one supply domain with the nets VDD and VSS, and no power
switches. The supply comes in from bumps over the whole outline:

* 50 bumps, 10 columns by 5 rows on a 50 um pitch, VDD and VSS alternating
  like a checkerboard. The array is centred on the block, with the first bump
  (VDD) at (17.082, 22.580) um from its origin. The chip's bump map must
  match this pitch and phase, because the M8 and M9 straps are aligned to it.
* The block assumes a pad of 16 um over its M9 straps and takes each bump as
  held at the supply voltage (0.63 V at the slow corner). The drop in the
  package and the board is the chip's to budget.
* The static IR drop limit is 3% of VDD per rail at 1.25 times the peak
  workload's power, that is 2.4% at the workload's own power. It is shared
  between the levels, whose drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Share
     - At 0.63 V
   * - top
     - bump
     - partition M6
     - 1.6%
     - 10.1 mV
   * - partition
     - M6-M7 via points
     - cells
     - 0.8%
     - 5.0 mV

The peak workload is the testbench's sustained run, whose activity is counted
over its steady window of 2,000 ns (652.5 to 2,652.5 ns). For analysis every
RAM counts 5 mW per 64x256 and 2 mW per 128x64 at 1 GHz, 112 mW for the 32
RAMs. The power at TT (0.7 V), from the release run's tables
(``power/erne_tl1.txt`` and ``power/tl1_bank.txt``):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - One partition
     - Top's own cells
     - Whole block
   * - RAMs
     - 14.26
     - 0
     - 114.11
   * - clock tree
     - 1.12
     - 5.74
     - 14.68
   * - registers
     - 2.02
     - 12.58
     - 28.76
   * - other logic
     - 1.46
     - 26.51
     - 38.20
   * - total
     - 18.87
     - 44.82
     - 195.76

The block has one supply, so VDD and VSS each carry 279.7 mA at this power.
The RAMs' share rests on the figures per RAM above, not on a model of the
RAMs, and is an estimate. The whole block's total includes 0.69 mW on the
top's nets that the partitions drive (counted under other logic), which
sign-off's figure (195.06 mW) leaves out.

Static drop per rail, from the release run's sign-off (each level at its own
workload power) and the hand-off maps (the whole die at 1.25 times that
power, each point the top's drop plus the partition's own at that copy):

.. list-table::
   :header-rows: 1

   * - Map
     - VDD
     - VSS
     - Limit
   * - partition, 1.0 x
     - 0.47%
     - 0.40%
     - 0.8%
   * - top, 1.0 x
     - 1.19%
     - 1.22%
     - 1.6%
   * - whole die, 1.25 x
     - 2.06% (14.44 mV, over ``u_bank2``)
     - 2.02% (14.13 mV, over ``u_bank1``)
     - 3%

The pictures are ``ir/ir_*.png`` in the hand-off set and ``runs/ir_*.png`` in
the project, with the data behind them in ``ir/*.csv``.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff/``, one
folder for each level and one for each kind of report, with a
``SHA256SUMS`` list. It needs both levels signed off first (``make
signoff``), since the reports read the sign-off runs' parasitics, activity
and drop. Each Liberty view is written in a session of its own corner, on
sign-off's parasitics of that corner, from the constraints without their
input drivers and derates. The top's views are written on the partition's
hand-off views.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Stage and corner
     - Target
   * - ``tl1_bank/tl1_bank.gds``
     - partition layout, RAMs as empty cells
     - final (07_eco)
     - ``final-bank``
   * - ``erne_tl1/erne_tl1.gds``
     - block layout, the partition's GDS merged in
     - final (08_hold)
     - ``final-top``
   * - ``*/LEVEL.lef``
     - abstract: pins, obstructions over the outline (top: M1 to M9, VDD
       and VSS on M9; partition: M1 to M6, VDD and VSS on M6)
     - final
     - ``final-views-bank``, ``final-views-top``
   * - ``*/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, without derates
     - final, sign-off's parasitics, one corner a session
     - ``handoff-liberty``
   * - ``*/LEVEL.v``
     - routed netlist, without supplies (the top holds the partition as a
       cell)
     - final
     - ``final-bank``, ``final-top``
   * - ``*/LEVEL.pg.v``
     - routed netlist with VDD and VSS on every cell, taps kept, fillers left
       out
     - final
     - ``handoff-views``
   * - ``*/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics that sign-off extracted at SS (max RC), TT and FF (min RC)
     - final, sign-off's parasitics
     - ``handoff-files``
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` with every value resolved, each
       exception with its reason; they need nothing else
     - final, resolved at SS and at FF, one file a corner
     - ``handoff-sdc``
   * - ``timing/LEVEL.MODE.CORNER.rpt``, ``timing/summary.txt``
     - timing per level (partition, top, flat), mode and corner: worst slack
       and TNS per clock and port group, worst paths, unconstrained endpoints
     - final, sign-off's parasitics, SS, TT and FF
     - ``handoff-timing``
   * - ``power/LEVEL.txt``, ``.csv``
     - peak-workload power by group and rail
     - final, sign-off's parasitics and activity, TT
     - ``handoff-power``
   * - ``ir/*.png``, ``ir/*.csv``
     - static drop per rail, each level at 1.0 times and the whole die at
       1.25 times
     - sign-off's drop analysis, TT
     - ``handoff-power``
   * - ``clocks/clocks.txt``, ``.csv``
     - insertion delay, skew at the port registers, the partition's
       clock-pin latency
     - final, sign-off's parasitics, SS and FF
     - ``handoff-clocks``
   * - ``clocks/views.SS.csv``, ``views.FF.csv``
     - the top's views against flat timing, figure by figure
     - final, sign-off's parasitics, SS and FF
     - ``handoff-views-check``

The kit has abstracts of the RAMs without a layout, so the RAMs stay empty
cells in both GDS files.

``make handoff`` checks the top's slow and fast views against the flat
design, both netlists with sign-off's parasitics in every copy, and fails
where a figure differs by more than 2 ps or can't be read. Every figure is
taken from the pins. The clock pins get the slew of the constraints' driver
without the driver's delay, each input a 10 ps slew and each output a 5 fF
load. The figures are:

* the clock-tree path of ``clk`` and ``lite_clk``, min and max;
* setup and hold at inputs, and clock-to-output at outputs (min and max),
  both edges, for 43 ports over the quad requests, quad results, AXI4 read,
  AXI4-Lite and through-bus groups.

.. list-table::
   :header-rows: 1

   * - Largest difference (ps)
     - SS
     - FF
   * - clock-tree path, min / max
     - 0.11 / 0.01
     - 0.16 / 0.01
   * - setup / hold
     - 0.89 / 0.01
     - 0.89 / 0.02
   * - clock-to-output, max / min
     - 0.65 / 0.69
     - 0.33 / 0.38

Known limitations
-----------------

* The RAMs (``fakeram7_64x256`` and ``fakeregfile_128x64``) have a typical
  Liberty view only, and their delays are derated by 10% each way. Timing
  figures on RAM paths and the RAMs' share of power are estimates.
* The Liberty views hold each corner's own delays. The constraints' 5%
  derates, and the 10% on the RAMs, are the chip's to set. The flow's own
  views carry them in their setup and hold arcs alone, which is why the
  hand-off views are written without them.
* The flow itself times on its own extraction. At SS sign-off's parasitics,
  which the hand-off SPEF and Liberty views carry, made the top's clock-tree
  path 8.8 ps longer than the flow's did in release 1.0, and the partition's
  2.8 ps shorter.
* The hand-off timing reports and SDC come from the layout tool's timer,
  which can pick another register near the mean clock arrival than
  sign-off does as the reference of the top's port budgets, and which times
  output delays against the reference register's early clock arrival for
  setup and its late one for hold. In release 1.0 that made the top's port
  paths read up to 3 ps better than in sign-off, and paths to output ports
  14 to 28 ps worse in shift mode at SS. In release 1.1 the worst setup and
  hold of both levels agree with sign-off within 0.1 ps (the top's setup
  +91.6 against +91.7 ps).
* Each hand-off SDC is resolved at its own corner. The port budgets count
  from the register nearest the clock's mean arrival, which is another
  register at SS and at FF (for ``lite_clk``, 1.8 ps apart), so a file
  serves its corner alone. Read back at that corner, each gives the
  project's worst setup and hold in every clock and port group within
  0.1 ps.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device, and the RAMs are checked at their pins
  only.
* The kit has no antenna rules, so no antenna check applies.
* The block's power and IR figures come from the testbench's sustained run,
  without cell delays, so glitch power is left out.

Spare cells
-----------

Both levels carry groups of spare cells for later metal-only changes. Each
group holds 14 RVT cells, the lowest-leakage flavour, and every input in the
group is tied to the group's own tie-low cell. The outputs are left open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Instances
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - ``spare_gNN_inv_0``, ``_1``
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - ``spare_gNN_buf_0``, ``_1``
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - ``spare_gNN_nand2_0``, ``_1``
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``spare_gNN_nor2_0``, ``_1``
   * - 2:1 mux
     - ``AO22x1_ASAP7_75t_R`` and ``INVx1_ASAP7_75t_R``
     - 1 each
     - ``spare_gNN_mux_0``, ``spare_gNN_muxinv_0``
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - ``spare_gNN_xor2_0``
   * - D flop, without scan
     - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - ``spare_gNN_dff_0``, ``_1``
   * - tie-low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ``spare_gNN_tie_0``, driving ``spare_gNN_low``

The kit's library has no 2:1 mux. The AO22 serves as one with the inverter
of its group on the select: the select drives ``A1`` and the inverter, the
inverter drives ``B1``, and the two data inputs go to ``A2`` and ``B2``. The
flop has only an inverted output (``QN``).

A spare flop's clock pin is tied low like its other inputs. A change that
uses one joins it to a leaf net of the clock tree that clocks the logic it
works with, on that logic's own tap (see Clock tree in the specification),
never to a trunk, tap delay or RAM feed net, which run 20 to 80 ps apart.
The changed layout is timed at both grades and at SS and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Other placed cells
     - Share
   * - ``tl1_bank``, each copy
     - 12
     - 168
     - 13,816
     - 1.2%
   * - ``erne_tl1``, own cells
     - 36
     - 504
     - 48,144
     - 1.0%
   * - whole block (eight copies and the top)
     - 132
     - 1,848
     - 158,672
     - 1.2%

The placed-cell counts leave out taps, end caps and fillers
(``make size-breakdown``, which counts the spares apart).

The flow places the groups after global placement and scan stitching, on a
regular grid clear of the macros, placement regions and blockages. It then
legalises them with the logic and locks them, so no later step moves them.
The gates and the tie nets are dont_touch. The flops are not, since a
dont_touch flop stops the clock tree builder, but no step can take them off
their dont_touch tie net. Each saved stage checks that every spare is still
there and locked, and ``reports/03_gpl.spares.rpt`` of each level lists
every spare by group, kind, cell and place.

In the partition the groups stand on an 18 x 21 um grid: four in each of two
rows across the south half, between the return-buffer RAMs, and two in each
of two rows in the middle column between the data RAMs. The places below are
in the partition's own frame. Banks 0 to 3 stand upright, so a place
(x, y) lies at (x0 + x, y0 + y) in the block's frame, where (x0, y0) is the
copy's lower-left corner. Banks 4 to 7 are mirrored about x, so there it lies
at (x0 + x, y0 + 87.48 - y), 87.48 um being the partition's height, and the
corner given becomes the group's upper one. A change inside the partition
changes all eight copies, because they are one layout. The two tables of places
are written by ``scripts/spare_table.py`` from each level's final DEF of the
layout of release 1.3.5.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
   * - g00
     - 26.514
     - 11.340
   * - g01
     - 44.334
     - 11.070
   * - g02
     - 62.046
     - 11.070
   * - g03
     - 80.352
     - 11.340
   * - g04
     - 26.298
     - 32.670
   * - g05
     - 44.280
     - 32.670
   * - g06
     - 62.640
     - 32.400
   * - g07
     - 80.676
     - 32.670
   * - g08
     - 44.442
     - 54.000
   * - g09
     - 62.640
     - 53.730
   * - g10
     - 44.658
     - 75.600
   * - g11
     - 62.586
     - 75.330

At the top, twelve groups stand along each of the south strip, the spine and
the north strip, about 40 um apart. None stands in a channel or in the
through-bus slices of the spine. The places are in the block's frame.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
   * - g00
     - 18.792
     - 4.050
   * - g01
     - 59.238
     - 3.780
   * - g02
     - 99.522
     - 3.780
   * - g03
     - 139.752
     - 3.780
   * - g04
     - 179.928
     - 3.780
   * - g05
     - 220.320
     - 3.780
   * - g06
     - 260.442
     - 4.050
   * - g07
     - 300.672
     - 3.780
   * - g08
     - 341.118
     - 3.780
   * - g09
     - 381.348
     - 4.050
   * - g10
     - 421.470
     - 3.780
   * - g11
     - 461.862
     - 4.050
   * - g12
     - 18.792
     - 117.990
   * - g13
     - 59.076
     - 117.450
   * - g14
     - 99.414
     - 117.720
   * - g15
     - 139.752
     - 117.720
   * - g16
     - 179.928
     - 117.720
   * - g17
     - 219.672
     - 117.720
   * - g18
     - 260.604
     - 117.720
   * - g19
     - 300.672
     - 117.450
   * - g20
     - 341.118
     - 117.990
   * - g21
     - 381.348
     - 117.720
   * - g22
     - 421.524
     - 117.720
   * - g23
     - 461.862
     - 117.990
   * - g24
     - 19.062
     - 235.710
   * - g25
     - 59.292
     - 235.710
   * - g26
     - 99.576
     - 235.710
   * - g27
     - 139.806
     - 235.710
   * - g28
     - 179.982
     - 235.980
   * - g29
     - 220.158
     - 235.710
   * - g30
     - 260.550
     - 235.710
   * - g31
     - 300.834
     - 235.980
   * - g32
     - 341.118
     - 235.980
   * - g33
     - 381.348
     - 235.710
   * - g34
     - 421.632
     - 235.980
   * - g35
     - 461.862
     - 235.980

Both tables are written from the final DEF by ``scripts/spare_table.py``
(``--cells`` lists every cell).

A metal-only change uses a spare as follows:

* Take the group nearest the logic to be changed, and clear dont_touch on
  the spare and on its tie net.
* On each input that the change uses, cut the connection to the tie net and
  route the pin to its new net. Unused inputs stay tied. Route the output to
  its loads.
* A spare flop's clock pin must be fed from the nearest leaf buffer of the
  clock tree (``clkbuf_leaf_*``), so that its clock path is the tree's own.
* Only the metal and via masks change: M1 to M5 and V1 to V4 in the
  partition, M1 to M7 and V1 to V6 at the top. The cell pins are on M1. The
  base layers, up to and including V0, stay as they are.
* Timing must be rerun in every mode at both corners on extracted wires, at
  both speed grades, equivalence must be proved against the changed RTL, and
  routing, LVS and the frozen base layers must be checked again.
* Spare flops are plain D flops with no scan input, so a change that uses
  one adds a flop that no chain reaches: its faults go untested in
  production unless the change also moves a chain, which a metal-only change
  can do only through another spare.
* The spares are RVT, slower than the LVT logic around them at both levels,
  so a change on a path with little slack at 0.909 ns should be timed before
  it is taken.
