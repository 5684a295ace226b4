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
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - middle of the south edge, M5
   * - ``lite_clk``
     - 500 MHz
     - 100 MHz
     - middle of the north edge, M5

``lite_clk`` must be divided from the source of the core clock, and its rising
edges must coincide at the block's pins with every second rising edge of
``clk``. The block times the two as one synchronous pair and has no
synchronizer between them, so paths in both directions are timed at 1 ns. Both
clocks are timed with 30 ps of setup and 8 ps of hold uncertainty, which must
cover each clock's jitter and the skew between the two pins. No clock is
asynchronous to another.

Each partition and the top build their own trees from these pins. The block's
insertion delay, which the chip's tree must balance, comes with the top's
timing views, which are not yet written (see Hand-off views).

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
  one period of its clock from the pin.

The through bus has no reset and keeps moving through both resets. After
power-up ``ldst_out`` is unknown until two cycles after ``ldst_in`` is driven.

Ports
-----

The budget is the external delay at the block's pin, and the rest of the
period, less 30 ps of uncertainty, is used inside. The block is timed with
every input driven by a ``BUFx2_ASAP7_75t_R`` and a 5 fF load on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget (ps)
     - Inside (ps)
   * - quad requests
     - ``quad_in_*``
     - south
     - ``clk``
     - 400
     - 570
   * - quad results
     - ``quad_out_*``
     - south
     - ``clk``
     - 400
     - 570
   * - AXI4 read
     - ``m_axi_*``
     - north, middle 240 um
     - ``clk``
     - 550
     - 420
   * - AXI4-Lite
     - ``s_axil_*``
     - north, middle 240 um
     - ``lite_clk``
     - 900
     - 1,070
   * - through bus
     - ``ldst_in``, ``ldst_out``
     - west, east, within the spine
     - ``clk``
     - 500
     - 470
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``clk``, chain 36 on ``lite_clk``
     - half the period
     - half the period

* Every input is captured in a register before any logic and every output
  comes from a register. The exceptions are the ready inputs
  ``quad_out_ready``, ``m_axi_arready``, ``s_axil_bready`` and
  ``s_axil_rready``, which drive an output register's load enable directly,
  so they must arrive within the inside budget. The valid and ready outputs
  pass an AND with the port's reset state.
* The pins of each AXI channel are kept together within the middle 240 um of
  the north edge, so that the ready inputs reach their registers in time.
* ``ldst_in`` and ``ldst_out`` stand on the west and east edges within the
  height of the spine (y = 93.96 to 139.05 um). ``ldst_out`` equals ``ldst_in``
  exactly two ``clk`` cycles earlier, with no reset and no enable. Stage one
  sits in the west margin behind ``ldst_in``, stage two in the east margin in
  front of ``ldst_out``, and the 288 bits cross the die in the spine between
  them. Both stages are on the scan chains, so ``ldst_out`` carries chain data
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
  every clock gate, which opens every gate during shift.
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

The peak workload is the testbench's sustained run. For analysis every RAM
counts 5 mW per 64x256 and 2 mW per 128x64 at 1 GHz, 112 mW for the 32 RAMs.
Sign-off gives the block 199.3 mW at TT on that run, 19.1 mW of it in each
partition. The static drop is 1.20% (VDD) and 1.27% (VSS) at the top and
0.47% and 0.42% in the partition, and at 1.25 times the power the two add to
at most 2.14%. The IR maps of each rail are in the project's run records.

Hand-off views
--------------

``make handoff`` builds both levels from the committed files and gathers
their views in ``build/handoff/``, one folder for each level, with a
``SHA256SUMS`` list. Each Liberty view is written in a session of its own
corner, from the constraints without their input drivers.

.. list-table::
   :header-rows: 1

   * - View
     - ``tl1_bank/``
     - ``erne_tl1/``
   * - GDS
     - ``tl1_bank.gds`` (RAMs as empty cells)
     - ``erne_tl1.gds`` (the partition's GDS merged in)
   * - LEF
     - ``tl1_bank.lef``
     - ``erne_tl1.lef``
   * - Liberty, SS, TT and FF
     - ``tl1_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``erne_tl1_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist, routed
     - ``tl1_bank.v``
     - ``erne_tl1.v`` (the partition as a cell)
   * - SPEF, extracted with the kit's rules
     - ``tl1_bank.spef``
     - ``erne_tl1.spef``
   * - SDC per mode
     - ``tl1_bank.func.sdc``, ``tl1_bank.shift.sdc`` with ``tl1_bank.sdc``
     - ``erne_tl1.func.sdc``, ``erne_tl1.shift.sdc`` with ``erne_tl1.sdc``

The SDC files of each mode source the common file of their level and the SDC
procedures installed with the sign-off command, so they need that
installation. The kit has abstracts of the RAMs without a layout, so the RAMs
stay empty cells in both GDS files.

Known limitations
-----------------

* The RAMs (``fakeram7_64x256`` and ``fakeregfile_128x64``) have a typical
  Liberty view only, and their delays are derated by 10% each way. Timing and
  power figures that rest on them are estimates.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device, and the RAMs are checked at their pins
  only.
* The kit has no antenna rules, so no antenna check applies.
* The block's power and IR figures come from the testbench's sustained run,
  without cell delays, so glitch power is left out.
