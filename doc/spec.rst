erne-tl1 specification
======================

erne-tl1 is the texture L1 cache of one shader core of a mobile GPU. Each of
the ten shader cores has one texture processor and one copy of this block. The
cache takes one quad per cycle from the address unit, looks its four pixel
requests up in eight address-interleaved bank partitions and returns the quad's
16 texels (512 bits) to the filter unit. Hits proceed under misses. Misses go to
the L2 over one AXI4 read port, and configuration and status sit behind
AXI4-Lite. The block also carries the shader core's 288-bit load-store return
bus from its west edge to its east edge in two cycles.

The kit is ASAP7. The target is 1.0 GHz at SS, 0.63 V and 100 C, with 32
SRAM macros, and a 1.1 GHz grade of the same layout is signed off beside it
(see Speed grades). The first estimate was about 202,000 placed cells;
the layouts place 158,672 cells and 1,848 spare cells (see Cells from
synthesis to layout). What is seen at the ports and
registers, and every case in which requests meet, is specified in the erne-tl1
interface document.

Function
--------

A quad is four pixel requests. Each request is a 34-bit line address and four
texel offsets into the 64-byte line, which holds a 4x4 tile of 32-bit texels.
The bank is line bits [2:0], the set is [6:3] and the tag is [33:7].

In normal operation a quad is accepted at ``quad_in``, given one of 32
scoreboard slots and steered by the crossbar, one request to each bank that
its pixels name. Each bank has 16 sets of 4 ways. A hit reads the line from the
bank's data RAMs, selects the four texels and writes them to the bank's return
buffer at entry {slot, pixel}, then tells the scoreboard that the pixel is done.
When all four pixels of a quad are done and every older quad of its warp has
been released, the scoreboard releases it. The gather reads the four texel sets
back from the return buffers into the output queue, whose head drives
``quad_out``. Quads of one warp leave in the order in which they were accepted,
and quads of different warps may pass each other.

A request that misses parks in its bank's replay queue and sends one miss for
its line. The miss arbiter issues the AXI4 read. Both beats of the line are
broadcast to every bank and written by the bank that owns the way. The last
beat wakes every request parked on that way. Woken requests replay through the
tag pipe, hit and finish like any other hit. Requests behind a miss keep
hitting, so one miss costs its own quad the L2 latency and, through in-order
release, the later quads of its warp. Other warps are not held.

Levels and names
----------------

We harden one partition and use it eight times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells (estimate)
     - Limits file
   * - top
     - ``erne_tl1``
     - 1
     - 18,000 of its own (48,144 placed and 504 spares)
     - ``signoff/erne_tl1.limits.toml`` (both grades)
   * - partition
     - ``tl1_bank``
     - ``u_bank0`` to ``u_bank7``
     - 23,000 each (13,816 placed and 168 spares)
     - ``signoff/tl1_bank.limits.toml``, ``signoff/tl1_bank_1100.limits.toml``

* The top is configured by ``design.json`` and the partition by
  ``designs/tl1_bank.json``. The partition is tested where it stands, in the
  top's testbench (instance ``dut.u_bank0``).
* All sizes are in ``tl1_pkg``. The replay-queue depth ``REPLAY_DEPTH``
  (planned 16, accepted 12 to 24) is the sizing parameter. It is never
  overridden at an instance, because sign-off reads the partition without
  parameter overrides. It was set once, after the first synthesis, to bring the
  total nearest 202,000 cells. ``REPLAY_DEPTH`` is 24, the depth in the
  accepted range that comes nearest to the estimate. Even so the total stays
  far below it (see Measured figures under Floorplan), and no logic is added to
  reach the estimated size.
* The request queue holds ``REQ_QUEUE_DEPTH`` (8) entries per bank, and the
  top keeps a miss queue of ``MISS_CREDITS`` (2) entries per bank.
* Memories, clock gates and reset synchronizers sit behind wrappers:
  ``tl1_data_ram`` (fakeram7_64x256), ``tl1_return_ram`` (fakeregfile_128x64),
  ``tl1_clock_gate`` (ICG cell with test enable) and ``tl1_reset_sync``. The kit
  has no usable behavioural model of either memory, so ``models/`` holds our
  own, with the pins of the LEF.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - everything but the AXI4-Lite register block
   * - ``lite_clk``
     - 2.0 ns
     - AXI4-Lite port and its register block

``lite_clk`` is divided from the source of the core clock outside the block and
enters on its own port. Its rising edges coincide at the pins with every second
rising edge of ``clk``, so the two are timed as one synchronous pair and no
synchronizer sits between them. Paths in both directions are timed at 1 ns. A
signal from the core domain to the register block is a level or part of a
four-phase handshake, because a one-cycle pulse on ``clk`` can fall between two
``lite_clk`` edges. Uncertainty is 30 ps for setup and 8 ps for hold on both.

There are two modes. In ``func`` the clocks run at speed and ``scan_en`` is 0.
In ``shift`` both clock ports run at 10 ns (100 MHz) and ``scan_en`` is 1 by
case analysis. Capture is timed in ``func``.

Speed grades
~~~~~~~~~~~~

One layout per level is sold in two grades, each signed off on the same GDS:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``lite_clk``
     - Shift
     - Sign-off runs
   * - 1.0 GHz part (this specification)
     - 1.000 ns
     - 2.000 ns
     - 10 ns
     - ``tl1_bank``, ``erne_tl1``
   * - 1.1 GHz grade
     - 0.909 ns
     - 1.818 ns
     - 10 ns
     - ``tl1_bank_1100``, ``erne_tl1_1100``

Both grades are timed at SS (0.63 V, 100 C) for setup and FF for hold, with
the same uncertainty (30 ps setup, 8 ps hold) and 5% derates. The
constraints are the same files at both grades: the functional mode takes the
period as a variable. ``lite_clk`` stays half of ``clk`` and rises with every
second ``clk`` edge, so the pair is timed both ways at 0.909 ns in the faster
grade. Scan shift stays at 100 MHz.

What changes with the grade:

* The top-level port budgets stay in absolute terms, since the neighbouring
  units' delays do not shrink with this block's clock. The path inside a
  ``clk`` port loses the whole 91 ps, and one inside an AXI4-Lite port the
  182 ps of ``lite_clk`` (table under Timing budgets).
* The partition's ports keep half the period on each side, 454.5 ps at
  1.1 GHz. The top's side of each boundary path loses 45.5 ps, and so does
  the partition's.
* Hold does not depend on the period. The partition's timing views carry no
  period either: written from the same routed partition at 1.000 and
  0.909 ns, they are identical, so one set serves both grades.
* RAM power scales with the clock, 5.5 mW per 64x256 and 2.2 mW per 128x64
  at 1.1 GHz (``power.macro_mw`` of the partition's 1.1 GHz limits), 15.4 mW
  a partition and 123.2 mW for all 32, and the logic's switching power with
  it. The RAMs sit in the partitions, so the top's run at each grade counts
  each copy with the power of the partition's run at that grade. Each level's static drop is held to its share
  (0.8% and 1.6%) at each grade's own workload power, and the two levels
  together to 3% at 1.25 times the 1.1 GHz power.

The layout is closed at 0.909 ns: every stage's timing repair works to the
faster grade's period. A path closed there has more in hand at 1.0 GHz by
its class: 45.5 ps on the partition's ports and the top's scan ports in
``func``, which keep half the period, 91 ps on other ``clk`` paths, and
182 ps on ``lite_clk`` paths. The setup goals of the 1.0 GHz part (+80 ps
in the partition, +55 ps at the top, +48 ps flat) are therefore not given
by the closure alone, since a half-period port closed at 0 would keep only
45.5 ps; sign-off measures them on the final layout. In release 1.1 the
partition's ports had +159 ps at 1.0 GHz and its own register paths +132 ps
(a replay entry's stored line into a tag's clock-gate enable, +40.9 ps at
0.909 ns), so its own paths bind, not its ports. The bench and the power
workload of each grade's sign-off run at its own period.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are active low and asserted asynchronously. Each enters one
``tl1_reset_sync``, which has three stages:

* Two flops with an asynchronous clear take the raw reset. They are the only
  asynchronous flops in the design and stay off the scan chains, because the
  kit's scan flops have no asynchronous reset.
* A third flop without an asynchronous clear samples the second. Its output
  ``rst_sync_n`` is the synchronous reset of every other register of the
  domain, and its inverse is ORed into the enable of every clock gate of the
  domain, so gated registers are reset too.
* ``port_open`` is the AND of the second and third stages. It falls as soon as
  the raw reset is asserted and rises only when ``rst_sync_n`` has released.
  Every valid and ready output of a top-level port is ANDed with its domain's
  ``port_open``, and ``port_open`` drives nothing else. The handshakes inside
  take the registered valid or ready instead, which differs from the pin only
  between the raw reset and the next clock edge, and ``rst_sync_n`` resets
  them at the edge after.

The second stage alone would be the usual two-flop synchronizer, but its output
falls at an arbitrary time within the cycle. Used as a synchronous reset it can
miss the setup window of some registers and reset only part of the
configuration, and in a clock-gate enable it can clip a gated clock. The third
stage moves both assertion and release onto a clock edge, where they are timed
like any other path. It delays the reset by one cycle, and the ports must not
accept a transfer in that cycle, so the asynchronous output closes them at
once. The ports stay closed until the timed reset has also released.

The bank partition takes the top's core ``rst_sync_n`` on its ``rst_n`` port
and registers it once inside before use, so a bank leaves reset one cycle after
the top. The first request of a quad accepted in the first cycle after reset
reaches a bank two cycles later, so the bank is always out of reset in time.
The bank's input registers have no reset. They follow the ports one cycle
late, as the reset register does, so a transfer that reaches the bank in the
first cycle after its ``rst_n`` rises is kept.

Only valid and state registers are reset. Data registers are not, because
every one is written before its valid bit lets it be read.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of the core domain alone closes the quad ports and the AXI4 read port
and drops everything in flight: scoreboard slots, request and replay queues,
miss queues, the AR register and the output queue. Every way becomes invalid
and the event counters clear. AXI4 requires both ends of a link to share one
reset, so the interconnect port facing ``m_axi_*`` is in the ``rst_n`` domain
and drops its outstanding reads with ours. The testbench's L2 model does the
same. The register block keeps running and reads the reset values of the
counters and status.

A reset of the register domain alone closes the AXI4-Lite port, drops any
transaction in progress and returns the configuration to its reset values. The
core keeps running on those values (``CONTROL.ENABLE`` is 1 after reset).

The invalidate request crosses between the domains as a four-phase handshake,
so either reset alone leaves it in a defined state. A register reset drops the
request. A core reset drops the acknowledge, and the core restarts the
handshake if the request is still high when it leaves reset.

The through bus has no reset and keeps moving through both resets.

Pipeline
--------

Top units
~~~~~~~~~

``tl1_xbar``
   Port register, two-entry skid queue, slot allocation and the crossbar. The
   port register samples ``quad_in_valid`` and the ``quad_in_ready`` that the
   sender saw in every cycle, and a transfer is the two together.
   ``quad_in_ready`` is a registered flag, high while the queue and the port
   register will hold at most one quad after this cycle, counting the quad
   transferred in it. Two more quads can still arrive after it falls, one in
   the port register and one on the port, and the two entries hold them. A
   stream of quads that each hold the crossbar for k cycles is accepted at one
   quad every k cycles. While the queue is empty the port
   register passes straight through to the crossbar. A quad takes its slot as
   it becomes the head, whether or not its banks have credits, and ENABLE
   holds back only quads that have no slot yet. The slot is the lowest-numbered
   free one, in a register.

   Each cycle the crossbar sends at most one request to each bank, and only
   with a credit for that bank's request queue. A quad whose pixels are on four
   different banks goes in one cycle. Otherwise it takes as many cycles as the
   largest number of its pixels on one bank, with the pixels of one bank sent
   in pixel order and ``quad_in_ready`` low for the extra cycles. The request
   fields have one register per bank, except the slot, which is one register
   shared by all eight.

``tl1_scoreboard``
   32 slots, each with the quad's warp, the bank of each pixel, four done bits
   and four error bits. The order of allocation, which is the order of
   acceptance, is kept as a triangle of 496 bits, one for each pair of slots,
   with a second bit per pair that says whether the two quads are of one warp.
   A slot's order vector is not stored. It is formed as the older slots of its
   warp that are still pending (allocated and not yet released). A slot
   allocated later never counts, and a released slot drops out with its
   pending bit, so the vector equals one captured at allocation with every
   released slot cleared. A slot is done when its four pixels are done. A slot
   freed at ``quad_out`` can be allocated again one cycle later.

Release
   Each cycle the oldest slot that is done and has an empty order vector is
   chosen, without looking at output credits. It is released when the output
   queue has a free entry and the gather's read port is free. Otherwise
   nothing is released that cycle, so a quad that waits for room is never
   passed by a younger one. A quad needs as many read cycles as the largest
   number of its pixels on one bank (1 to 4), and the next release waits for
   them. In read cycle k every bank reads, at once, the quad's pixel that has
   k earlier pixels on that bank. A slot is freed only when its quad leaves
   ``quad_out``, so its return-buffer entries are never rewritten before they
   are read.

``tl1_gather``
   For a released quad it sends a read of entry {slot, pixel} to the bank of
   each pixel, with one read-slot register shared by all banks, and writes the
   returning 128-bit texel sets into the quad's single output-queue entry,
   pixel by pixel. The slot, warp and error bits are written into the entry
   one cycle after release. The output queue has 8 entries of a whole quad,
   and a separate output register drives ``quad_out``. The free entries are
   the release credits, one per quad, and an entry's credit returns when its
   quad moves into the output register. A head quad whose last pixels arrive
   in a cycle takes them straight from the bank select into the output
   register, and its other pixels from the entry.

``tl1_miss_arb``
   A two-entry miss queue per bank, round robin among the eight, then the AR
   register. The queue entries stay in place and only the pointers move, so
   ``m_axi_arready`` reaches no entry register. After a grant the round-robin
   pointer moves past the granted bank, and ``miss_credit`` pulses in the
   cycle after the entry is taken.

``tl1_fill_dist``
   R register, then the broadcast register that sends data, set, way, last and
   error to all eight banks, as one register shared by all, with a valid for
   each bank decoded from the ID. A fill is never refused.

``tl1_invalidate_ctrl``
   The core side of the invalidate handshake. It sends one ``invalidate``
   pulse, from one register shared by all banks, collects each bank's
   ``invalidate_done`` until all eight have pulsed, and then raises the
   acknowledge.

``tl1_event_counters``
   The event counters and the status bits, in the core domain.

``tl1_lite_regs``
   The AXI4-Lite port and the registers, on ``lite_clk``. It reads the
   counters and status directly.

``tl1_ldst_pipe``
   Two register stages for the through bus, each a quarter of the die in from
   its edge. The bus runs between them in the spine.

Bank units
~~~~~~~~~~

Request queue
   A FIFO of ``REQ_QUEUE_DEPTH`` entries. Each entry that leaves returns one
   credit to the top.

Tag pipe
   One operation a cycle, and the operation in T1 owns both the tags and the
   data RAMs in that cycle. Stage T0 grants, in this order, a fill beat, an
   invalidate, a woken replay entry (the lowest-numbered first) and the head
   of the request queue. A new request also needs a free replay entry, which
   it reserves at T0, and waits while none is free or while an entry of its
   set has no way (finding C2). A fill's match against
   every replay entry and its grant against a new request are one cycle by
   requirement. This is the hardest path in the design. Stage T1 reads the
   set's four tags from flops and compares. A hit presents {set, way} to the
   data RAMs in its T1 cycle and sends the texel offsets to the data stage.

Tag states
   Each way is invalid, pending (fill outstanding), discarded (pending, then
   invalidated) or valid, and has an error bit. Any non-OKAY beat for a
   pending or discarded way sets the error bit, and allocation clears it.

Victim
   Each set has a pseudo-LRU tree of 3 bits. It is followed only through
   halves and ways that are eligible (neither pending, discarded nor held), so
   the victim is always eligible when one exists. An invalid way gets no
   preference beyond that. The tree is updated on a hit and on an allocation.

Replay queue
   ``REPLAY_DEPTH`` entries in flops. A new request reserves its entry at T0
   and a replay keeps its own and parks in it again, so every request in T1
   has an entry to park in and a miss always finds room. Outstanding misses
   per bank are therefore at most ``REPLAY_DEPTH``. Every parked entry with a
   way, woken or not, holds that way, so it is never chosen as a victim. An
   entry whose request is in T1 holds nothing.

Miss sender
   A miss not yet sent is a flag on the replay entry that allocated the way.
   While the bank holds a miss credit, the sender takes the lowest-numbered
   flagged entry, so the bank needs no miss queue of its own.

Data stage
   Two ``tl1_data_ram``, each addressed by {set, way} (64 entries). RAM A holds
   rows 0 and 1 of every line (texels 0 to 7) and RAM B rows 2 and 3 (texels 8
   to 15). A hit reads RAM A when one of its four offsets is below 8 and RAM
   B when one is 8 or above, and each fill beat that is not dropped writes
   one of them. Neither RAM is enabled in any other cycle. Four 16:1 selects
   of 32 bits fill a 128-bit register.

Return buffer
   Two ``tl1_return_ram`` indexed {slot, pixel}. RAM 0 holds texels 0 and 1 of
   the set and RAM 1 texels 2 and 3. Both are written once for every hit and
   read once for every read from the gather, and in no other cycle. The done
   notice {slot, pixel, error} leaves the partition as the write is made.

Hit latency
~~~~~~~~~~~

Cycle 0 is the cycle in which ``quad_in_valid`` and ``quad_in_ready`` are both
high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Stage
   * - 1
     - spine
     - input register, slot allocation, crossbar, bank request register
   * - 2
     - partition edge
     - partition input register
   * - 3
     - bank
     - T0 arbitration
   * - 4
     - bank
     - T1 tag compare, RAM address
   * - 5
     - bank
     - RAM read, texel select
   * - 6
     - bank
     - return-buffer write, done notice out
   * - 7
     - spine
     - done register, scoreboard update, release choice
   * - 8
     - partition edge
     - return-buffer read command in
   * - 9
     - bank
     - return-buffer read
   * - 10
     - partition edge
     - return data out register
   * - 11
     - spine
     - bank select, output register
   * - 12
     - south edge
     - ``quad_out_valid``

That is 12 cycles against the limit of 16, of which 4 (cycles 2 to 6) are
inside the bank. We keep the 4 spare cycles for registers on the longest spine
wires, if placed timing asks for them.

The limit applies to uncontended hits, that is a quad whose four pixels are on
four different banks with nothing else in the block. A quad with k pixels on
one bank needs k - 1 extra crossbar cycles and k - 1 extra read cycles at
release, so it takes 12 + 2(k - 1) cycles:

.. list-table::
   :header-rows: 1

   * - Largest number of pixels on one bank
     - Hit latency (cycles)
   * - 1
     - 12
   * - 2
     - 14
   * - 3
     - 16
   * - 4
     - 18

Throughput and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~

Hits run at one quad a cycle. The crossbar, each tag pipe, each return buffer
and the release each take one operation a cycle, and a quad spread over four
banks puts at most one request on each. A spread quad leaves half of the
banks idle each cycle, so each bank sees 0.5 requests per cycle on average.

The peak workload misses one quad in eight on all four pixels. That is
4 / 8 = 0.5 lines per cycle, or one 256-bit beat every cycle, which is the whole
R channel. A higher miss rate is bound by the L2 port. At this rate a bank's
tag pipe carries 0.5 requests, 0.125 fill beats and 0.0625 replays per cycle,
about 0.69 of its capacity.

Slot budget (estimate). A hit holds its slot from allocation until it leaves
``quad_out``, about 12 cycles. A missing quad holds its slot for another 50
cycles (an L2 latency of 40 and 10 cycles of miss overhead). By Little's law

   0.875 x 12 + 0.125 x 62 = 10.5 + 7.75 = 18.25 slots.

In-order release adds to this. With W warps in round robin, the missing quad's
warp issues again after W, 2W, ... cycles, and each such quad within the 50
cycles waits for the miss. That adds the sum of (50 - kW) over k = 1 to 50/W
slot-cycles per missing quad, and one quad in eight misses.

.. list-table::
   :header-rows: 1

   * - Warps W
     - Added slot-cycles per miss
     - Added slots
     - Slots in all
   * - 8
     - 42 + 34 + 26 + 18 + 10 + 2 = 132
     - 16.5
     - 34.75 (over 32)
   * - 16
     - 34 + 18 + 2 = 54
     - 6.75
     - 25.0
   * - 32
     - 18
     - 2.25
     - 20.5

We therefore promise one quad a cycle for at least 16 warps in round robin.
The sustained run uses 32 warps in round robin, one quad in eight missing on
all four pixels and an L2 latency of 40 cycles. Every quad of the run puts one
pixel on each bank of one half (banks 0 to 3 or 4 to 7). Counting places in
the stream from 0, a hitting quad takes banks 0 to 3 in an even place and
banks 4 to 7 in an odd one, and the missing quads, one in every eight places,
take the two halves in turn. Each of banks 0 to 3 therefore takes 9 requests
in every 16 quads and each of banks 4 to 7 takes 7. One quad a cycle is
promised for that pattern, as the mean over the run's window, which lasts from
the run's 300th accepted quad to its 2,300th. Quads on four banks chosen at
random can run slightly below it.

Output queue. An entry is taken at release (cycle 7), and its credit returns
when the quad moves into the output register at the end of cycle 11, in time
for a release in cycle 12. Each entry is therefore busy for 5 cycles per quad,
so one quad a cycle needs 5 entries. We use 8, and with the output register
up to 9 quads wait between release and the port while ``quad_out_ready`` is
low.

Request credits. A credit is used when the request leaves the top (cycle 1) and
comes back, through the bank's credit register and the top's input register,
about 5 cycles later. With 8 credits a bank can take a request every cycle and
still have 3 cycles of room for T0 cycles taken by fill beats and replays.

Miss credits. The R channel carries at most 0.5 lines per cycle for all banks
together, so two credits per bank, with a round trip of about 4 cycles, cover
any bank's share.

Miss, fill and replay protocol
------------------------------

These rules are the main job of the block. They are given here in the order of
normal operation. Their outcomes at the ports are listed case by case in the
interface document.

* A request that hits a valid way goes to the data stage. The hit returns the
  way's error bit as the pixel's error.
* A request whose tag matches a pending way parks on that way without a new
  miss, so a line is fetched once however many requests want it. A discarded
  way never matches a new request.
* Any other miss chooses a victim by pseudo-LRU among the ways that are
  neither pending, discarded nor held by a parked request. The victim is marked
  pending with the new tag and a clear error bit, the miss is flagged on the
  request's entry and later sent with ``arid`` = {bank, set, way}, and the
  request parks holding the way. If no way qualifies, the request parks with
  no way.
* Fill beats enter T0 like operations and take priority. The beat with
  ``rlast`` = 0 writes RAM A and the beat with ``rlast`` = 1 writes RAM B,
  directly at {set, way}, in the beat's own T1 cycle. No line is assembled, so
  beats of different IDs may interleave. Every operation uses the RAMs only in
  its own T1 cycle, so RAM accesses follow pipe order and no request is ever
  held back for a RAM write.
* The last beat makes a pending way valid (a discarded way invalid) in its T1
  cycle, in which it also writes RAM B, so a request behind it that hits reads
  the whole line.
* At T0 the last beat wakes every entry parked on its way and every entry of
  its set parked with no way. A request that parks from T1 in the same cycle,
  on that way or with no way in that set, missed this match and enters the
  queue already woken.
* A replay that held a way also wakes the entries of its set parked with no
  way, as it passes T1. The way it held may now be free, and no fill may come
  to wake them otherwise. Without this rule a set whose four ways are held by
  woken entries leaves a request with no way parked for good.
* Woken entries arbitrate for T0 behind fill beats and invalidates and ahead
  of new requests, the lowest-numbered entry first.
* A new request waits at T0 while an entry of its set has no way, parked in
  the replay queue or replaying in T1. It is the head of the request queue,
  so the bank's later requests wait behind it, whatever their set.
* A beat whose ID names a way that is neither pending nor discarded is dropped
  and counted. It writes nothing and changes no state. A dropped last beat
  still takes part in the wake match at T0, which at most makes entries look
  up again. A beat with ``rresp`` other than OKAY sets the way's error bit,
  which every later hit returns until the way is allocated again or
  invalidated.
* Invalidate-all passes the tag pipe in order with the requests. It takes T0
  after a fill beat of the same cycle, and ahead of replays and new requests.
  It makes every valid way invalid and every pending way discarded. A
  discarded way's fill wakes its parked requests, which replay and miss again,
  and leaves the way invalid. No request issued after the invalidate can see
  data read before it.

Each way has at most one read outstanding, because a pending or discarded way
is never chosen as a victim. The ID therefore names exactly one read, and a
line that is refetched while an older fill is still outstanding uses a
different way.

Model checking
~~~~~~~~~~~~~~

The miss, fill and replay rules are model-checked in Murphi with rumur
2025.02.02 (the Debian package). ``make model`` runs three models outside CI:
the message model, the cycle model of the rules and the hold model, a cycle
model of the bank's tag pipe as built, which runs twice. It generates each
verifier with four threads, compiles it with ``-O2 -mcx16`` and fails if a
verifier exits with an error, does not report "No error found" or runs longer
than 300 s. ``make model-faults`` plants 15 faults in copies of the models
and fails unless each is caught with its expected message.

The message model and the cycle model are built at the smallest size at which
requests collide: one bank, two sets of two ways, three replay entries and
four lines, three of them in set 0 and one in set 1. The hold model has its
own size (see Cycle model). Idle fields are left undefined (free entries and
slots, invalid ways and their data, finished reads, unused T1 fields). Each
step also ends by sorting the replay entries (the quad slots in the message
model), ordering the two ways of every set together with the LRU bit, and
renaming the lines of set 0 in order of appearance. This folds states that
differ only in names. It is sound because entries, ways and the lines of set 0
are only compared, any free entry may be written, the victim follows the
renamed LRU bit, and every choice of the environment ranges over all names.
Without it the cycle model did not finish in 15 minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time (4 threads)
     - Result
   * - message model (``model/message.m``)
     - as above, with 2 warps and 3 quad slots of one pixel each
     - 1,483,625
     - 39 to 50 s
     - no error
   * - cycle model (``model/tag_pipe.m``)
     - as above
     - 470,049
     - 62 to 68 s (13 s search, the rest the liveness proof)
     - no error, liveness proved
   * - hold model (``model/hold.m``)
     - one set of two ways, four replay entries, four lines
     - 2,596,645
     - 127 to 154 s
     - no error
   * - hold model, progress run (``hold_progress``)
     - as above with three replay entries
     - 139,526
     - 48 to 50 s (6 to 8 s search, the rest the liveness proof)
     - no error, liveness proved

Compiling each verifier takes about 7 s more. ``make model`` took 5 min 21 s
in all and ``make model-faults`` 4 min 21 s. With two threads the
message and cycle models took 113 to 126 s and 100 s.

Message model
^^^^^^^^^^^^^

The message model takes one step per message, in any order. A message that
its receiver does not expect is an error, for example a fill beat for a way
that is neither pending nor discarded or that waits for another line, a miss
for a way whose read is outstanding, a done notice for a slot that has no
request in the bank, or a release ahead of an older quad of the warp. It
covers:

* issue of a quad, with its scoreboard slot, warp and older-slot vector,
  together with its first tag lookup
* a hit with its done notice, a merge on a pending way, a park with no way,
  and a new miss whose victim may be any eligible way, which covers every
  replacement order
* the room rule of the replay queue
* the L2, which returns two beats per read in order, interleaves the beats of
  different reads freely and may give the first beat an error response
* the wake at the last beat, the wake of entries with no way when a way of
  their set becomes free, and replay of woken entries ahead of new requests
* invalidate-all as the register handshake: the request (memory has been
  updated), the bank applying it, and the write response
* a core reset at any time, which drops everything in flight and the L2's
  reads, and starts again an invalidate whose request is still raised
* release in order within a warp, with the older-slot vector cleared at each
  release

It leaves out:

* pipeline timing, so none of the same-cycle races, which are in the cycle
  model
* the wait in the request queue, the request and miss credits, the return
  buffer and gather, ``CONTROL.ENABLE`` and the event counters
* error responses on the second beat and on reads of set 0. With errors on
  set 0 the model had 3.4 million states and ran 380 s, so it was cut. The
  error bit of a way that is reused for another line is therefore checked only
  by the cycle model.
* the register-domain reset, quads of more than one pixel, and texel offsets
  (a hit reads both halves)
* the time at which the L2 reads memory. It is taken as the time of the miss,
  so a read in flight at an invalidate always counts as stale.

Cycle model
^^^^^^^^^^^

The cycle model takes one step per clock cycle, with the tag table, the
replay queue and the arbitration of T0. It covers:

* T0 arbitration in the order fill beat, woken entry (any one), waiting
  invalidate, and new request that passes the room rule, with the last beat's
  match against the replay queue made at T0
* T1 tag read, compare and update, park, new miss with the LRU victim among
  the ways that are neither pending, discarded nor held, park with no way,
  fill beat (RAM half, error bit, pending to valid, discarded to invalid) and
  invalidate, all in pipe order
* the same-cycle wake, in which a new or replayed request that parks in T1 on
  the way whose last beat is at T0 enters the queue woken
* a replay that keeps its entry
* reads at the L2 by ID {set, way}, a first beat as early as the cycle after
  the miss, and interleaved beats of different IDs

It leaves out:

* core reset, warps and the scoreboard
* the data stage as its own register, texel offsets (a hit reads both halves),
  the request queue (a new request is offered only in cycles in which T0 can
  take it), and the miss path with its credits (a miss is an outstanding read
  at once)
* error responses on the second beat
* requests issued before the most recent invalidate, which are not checked
* the real sizes (4 ways, 16 sets, ``REPLAY_DEPTH`` 24). Finding C2 below
  needs more entries and lines and was found in a larger variant.

The hold model (``model/hold.m``) takes the same steps but follows the bank's
RTL as built, so that the hold of finding C2 is checked as the design has it.
A comment at each rule names the signal of the tag pipe, the replay queue or
the tag array that it stands for. It covers:

* T0 arbitration in the design's order: fill beat, invalidate (the pulse or
  the waiting flag), the lowest-numbered woken entry, and the head of the
  request queue, which needs a free entry and waits while the bit of its set
  in ``waiting_sets`` is set. The head stays until T0 takes it.
* both terms of the hold: ``no_way_sets`` from the entries parked with no way,
  and the T1 flop of a replay whose entry had no way
* the lowest-numbered free entry, reserved at T0
* the T1 lookup with hit, merge, the victim among the ways that are neither
  busy nor held (the pseudo-LRU tree within one half), park with and without
  a way, ``park_woken``, retire on a hit and the assertion ``no_way_passed``
* the wake as built: a last beat at T0 wakes the entries on its way and the
  entries of its set with no way, and a replay that held a way wakes the
  entries of its set with no way as it passes T1
* invalidate-all, error responses on either beat, the error bit, and the RAM
  half that each accepted beat writes
* reads at the L2 by ID, interleaved beats of different IDs, and a first beat
  as early as the cycle after the miss

It is built at the smallest size at which a request with no way can be
passed, that is ways + 2 entries and lines in one set: one set of two ways,
four replay entries and four lines. Ways and lines are folded as in the other
models. Entries are not sorted, because the queue takes the lowest-numbered
free and woken entries, and their order decides which request takes a freed
way.

It leaves out:

* a second set. With a second set of one line the search had passed 4 million
  states at 300 s, so it was cut. The set index of the hold, and the wait of
  other sets' requests behind a held head, are not checked by it.
* a liveness property at this size. After the 2.6 million states of the
  search, rumur's final liveness pass proved about 60 states a second. The
  property is therefore proved on a copy with three replay entries
  (``hold_progress``, which ``make model`` makes from the same file). There a
  request with no way can wait and hold the head of the request queue, but
  cannot be passed.
* a bound on parks. With a park counter in each entry the search passed
  9 million states in 390 s.
* core reset, the miss path with its credits (a miss is an outstanding read at
  once), texel offsets and the data stage

Properties
^^^^^^^^^^

All three models check the following invariants, the hold model without
the bound on parks.

* Data. A hit never returns a half that was not filled, data of another line,
  or data read before the invalidate that preceded the request's issue. Its
  error bit is the OR of the beats that filled the way.
* Ownership. Each line has at most one way among the pending and valid ways.
  A read is outstanding exactly while its way is pending or discarded, so a
  miss never reuses an outstanding ID and a beat with no read outstanding is
  dropped. A pending or discarded way always has a request parked on it, so
  outstanding misses never exceed the replay entries.
* Parking. A parked entry waits on a way that is fetching its line, a held way
  is not evicted before its replay, and an entry parked with no way always has
  a wake coming.
* Progress. A request parks at most twice between invalidates, and a third
  park is an error.

The cycle model and the three-entry run of the hold model also prove that from
every state all requests can complete.
The message model checks that quads of one warp are released in issue order
and that the oldest quad of each warp can always be released. It has no
liveness property, because a core reset empties every slot and would make one
vacuous.

The hold model checks data more strictly. No hit reads a RAM half written by a
read made before the most recent invalidate, whether or not the request was
issued before it. It also checks the hold. A request waits with no way from
the T1 cycle in which it parks with no way until the T1 cycle in which it
leaves with a way or hits.

* A new request never allocates in T1 while an entry of its set is parked
  with no way (the assertion ``no_way_passed``).
* At most one new request of a set is granted while an entry of that set
  waits with no way.
* Bound. Between invalidates, the requests granted while an entry waits with
  no way take at most one way of its set before it.

Decisions
^^^^^^^^^

Where the plan was silent, the models decided the following. The design
follows them except where a line says otherwise.

#. A new request enters T0 only if the free entries, counted at the start of
   the cycle, cover itself and a new request in T1. A replay needs none.
#. T0 takes a fill beat, a woken entry, an invalidate and a new request, in
   that order. The design takes the invalidate ahead of woken entries.
#. Any woken entry may win T0. The design takes the lowest-numbered.
#. A replay keeps its entry from T0 to T1 and either frees it on a hit or
   parks in it again.
#. A woken entry holds its way until it replays.
#. A replay's own hold does not count in its own victim choice. Otherwise it
   would park a third time, which is slower but does not deadlock.
#. A way of a set becomes free when the T1 update leaves it neither pending,
   discarded nor held while it was one of these before. Only then are the
   set's entries with no way woken. The design wakes them more widely (see
   D1).
#. An entry with no way that such an event wakes replays from the next cycle.
   No bypass is needed, since only one operation is in T1.
#. Fill beats write their RAM half and hits read the RAMs in their own T1
   cycle, in pipe order, so no request is held at T0 for a fill write.
#. An invalidate is applied as it passes T1, and its done notice follows. A
   request that enters T0 after that sees the invalidated tags.
#. Data of a miss made before the invalidate passes T1 is stale, whatever the
   L2 returns. The discarded state gives exactly this.
#. A non-OKAY beat of a pending or discarded way sets the error bit, and
   allocation clears it. Invalidate leaves it, since an invalid way is never
   read.
#. A fill beat for a way that is pending for another line cannot occur,
   because the ID is {set, way}. A stray beat whose ID has a read outstanding
   cannot be told from the fill and is outside the models.
#. The bank holds its misses while both miss credits are out, with at most
   one unsent miss per pending way. The models give misses no back-pressure.
#. On a core reset the L2 drops its reads, and an invalidate whose request is
   still raised is applied again.

Findings
^^^^^^^^

C1, room in the replay queue
   As the plan worded the rule (a free entry for every request ahead of it in
   the pipe), it does not count the request itself, and the queue overflows.
   In the cycle model, with all requests to line A and no fill yet, A1 misses
   and parks, A2 and A3 merge and park, and A4 is admitted while one entry is
   free, because only A3 is ahead of it. A4 merges in T1 and finds the queue
   full. The design holds. A new request is granted T0 only while at least
   one replay entry is free at the start of the cycle, and it takes that
   entry at T0. A request in T1 already owns its entry, so this is the rule
   of decision 1, and at most ``REPLAY_DEPTH`` requests are parked or in T1.

D1, the wake of entries with no way
   Waking them only on a last beat of their set loses the wake. A and B miss
   into the two ways and C parks with no way. B's last beat wakes C, which
   replays while both ways are valid but held by the woken A and B, and parks
   again. A and B then hit and leave, both ways are free, and nothing wakes C
   (11 cycles). Waking them on every last beat and on every departure from the
   set loses no wake, but a request then parked a sixth time at the minimum
   size. The models therefore wake them exactly when a way becomes free
   (decision 7). The design, as built:

   * A last beat at T0 wakes every entry parked on its way and every entry of
     its set parked with no way.
   * A replay that held a way wakes the entries of its set parked with no way
     as it passes T1.
   * A request that parks in T1 in the cycle of such a last beat, on that way
     or with no way in that set, enters the queue already woken.

   A pending or discarded way always has a request parked on it, so a way
   becomes free only when the last replay that held it passes T1. The design
   wakes in every such cycle and loses no wake. It also wakes at last beats
   and at replays after which no way is free, which costs replays that park
   again. This wider rule is close to the second reading above and is not the
   one the models check, so the bound of two parks is not shown for the
   design.

D2, holding the way until the replay
   If a woken entry stopped holding its way, the way would count as free once
   its last beat had passed. A and B miss and C parks with no way. A's last
   beat wakes A, way 0 turns valid and is free, C is woken, replays before A
   and evicts way 0, and A misses again, so the line is fetched twice
   (8 cycles). In the design every parked entry with a way, woken or not,
   holds that way until its replay takes T0, and a held way is never chosen
   as a victim. In T1 the replay holds nothing, so its own hold does not count
   in its own victim choice (decision 6).

C2, a request with no way passed without bound
   A request parked with no way can be overtaken without bound, because when
   a way frees, a new request admitted in that same cycle reaches T1 first and
   takes it. In a variant of the cycle model with four replay entries and four
   lines (A to D) in one set of two ways:

   * A misses into way 0 and B into way 1, and both first beats arrive.
   * C finds both ways pending and held and parks with no way. A's last beat
     wakes A.
   * A hits and leaves, so way 0 is free and C is woken at the end of that
     cycle. In the same cycle a new request D is granted T0, because an entry
     is free and no entry is woken yet.
   * D takes way 0 in the next cycle. C replays, finds way 0 pending for D and
     way 1 held by B, and parks again.
   * B leaves and a new request takes way 1, then D leaves and a new request
     takes way 0. C parked for the tenth time within 49 cycles.

   The case needs at least ways + 2 replay entries and ways + 2 lines in one
   set, so it cannot occur at the minimum size. The bank has 4 ways and
   ``REPLAY_DEPTH`` 24, so a request could starve while other requests keep
   missing into its set, and its warp would stop at ``quad_out`` while other
   warps pass. In the reduced model (four entries, five lines, no invalidates
   and no error responses), holding new requests of the set bounds the parks
   of a request to three.

   The design holds a new request at T0 while its set has an entry with no
   way:

   * The replay queue forms ``no_way_sets``, one bit per set, from the state
     flops of its entries. A bit is set while an entry of that set is parked
     with no way.
   * The tag pipe adds the set of a replay in T1 whose entry had no way, from
     one flop beside the T1 register, because that entry is not parked while
     it is in T1.
   * A new request is granted T0 only while the bit of its set is clear.

   Without the T1 term, the case comes back in a weaker form. In the T1 cycle
   of the entry's replay a new request of the set is granted, and although it
   cannot take a way there, it parks with no way in a lower-numbered entry and
   wins the next wake. The hold model fails without the T1 term (see Hold as
   built).

   The vector is read from flops, so a park with no way is seen at T0 one
   cycle later. The new request granted in the cycle of that park cannot take
   a way in its own T1. T0 granted nothing else in that cycle, so no entry
   left the queue and no fill entered, and the parking request changed no tag,
   so the new request sees exactly the ways that the parking request saw. It
   can still park with no way and win a later wake. The assertion
   ``no_way_passed`` in the tag pipe checks that a new request never allocates
   while an entry of its set is parked with no way.

   Bound. Between invalidates, a request that has parked with no way is passed
   at most once by the requests granted while it waits, that is, at most one
   of them is given a way of its set before it. From its park until it leaves
   T1 with a way, the bit of its set stays set, so only the request granted in
   the cycle of the park can join it, and entries that already hold a way hit
   when they replay. Requests granted before its wait began are not held back
   by it. Each of them takes a way of the set at most once between
   invalidates, and an invalidate can send an entry that holds a way back to a
   miss, so each invalidate can add one pass for each entry of the set. The
   number of parks is bounded less tightly, because a last beat or a replay in
   the set wakes the entries with no way whether or not a way is free (see
   D1).

   Deadlock. A held request waits only for the entries of its set that have
   no way, and these wait only for a way of the set to become free. Every way
   that is not free is pending, discarded or held by a parked entry. The fill
   of a pending or discarded way is never refused and wakes the entries
   parked on it, woken entries replay ahead of new requests, and a replay that
   held a way wakes the entries with no way as it passes T1. None of these
   steps needs a new request, a request credit or a free replay entry. A miss
   may wait for a miss credit, but credits return from the miss arbiter
   whatever the request queue does. No new entry joins the set while the bit
   is set, so its entries with no way all get a way, the bit clears and the
   held request is granted.

   An entry leaves the vector when its replay is granted, and its T1 flop
   then covers it for one cycle. Nothing else clears an entry but a hit and a
   core reset, which clears every entry and the T1 flop. A hit on a way with
   the error bit retires its entry like any hit. An invalidate clears no
   entry and changes no hold, and the last beat of a discarded way still
   wakes the entries of its set with no way.

Order of woken entries
   The models let any woken entry win T0. The design takes the lowest-numbered
   one. No new request is granted T0 while an entry is woken, so a woken entry
   can be passed only by entries already in the queue, each after a wake of
   its own.

Holding misses
   A miss not yet sent is a flag on the replay entry that allocated the way,
   which is the one unsent miss per pending way of decision 14. The miss
   sender takes the lowest-numbered flagged entry while it holds one of its
   two credits. The models give misses no back-pressure, so neither the
   credits nor this order is checked.

Hold as built
   The hold model checks the hold of C2 as the RTL has it, with its T1 term,
   the design's T0 order and wake, invalidates and error responses on either
   beat. It found no counterexample, so it adds no testbench case. Without
   the T1 term it fails in 13 cycles, when a second new request is granted
   while an entry of its set waits with no way. Lines A, B and C share the
   set:

   * A and B miss into ways 0 and 1 (entries 0 and 1), and C parks with no way
     in entry 2. In the cycle of that park a second request for B is granted,
     the one request that may join, and merges into entry 3.
   * B's beats return. The last beat wakes entries 1 and 3 and C. Entry 1
     replays and hits, and C replays, finds way 0 pending and way 1 held by
     the woken entry 3, and parks again.
   * An invalidate makes way 0 discarded and way 1 invalid. Entry 3 replays,
     misses into way 1 again and wakes C as it passes T1. C replays and parks
     with no way once more, and in its T1 cycle a third request for B is
     granted, which the T1 term would have held.

   The planted faults of the hold model, each a one-line change of the
   design's rules, and the property that catches each. The last one runs on
   the three-entry copy. With four threads the trace that a run finds can
   differ in length between runs.

   .. list-table::
      :header-rows: 1

      * - Fault
        - Change
        - Fails with
      * - ``hold_without_t1_term``
        - the hold without the T1 flop
        - one new request at most joins a set while an entry waits with no
          way
      * - ``no_hold``
        - no hold
        - a new request allocates while its set has an entry with no way
          (``no_way_passed``)
      * - ``last_beat_invalidates``
        - a last beat leaves a pending way invalid, so every request misses
          again
        - an entry with no way is passed twice between invalidates
      * - ``error_overwritten``
        - a beat's response replaces the error bit instead of setting it
        - hit returns the wrong error bit
      * - ``invalidate_keeps_pending``
        - an invalidate leaves pending ways live
        - hit returns data read before the last invalidate
      * - ``first_half_lost``
        - the first beat writes no RAM half
        - hit returns a half that was never filled
      * - ``merge_ignored``
        - a request never merges on a pending way
        - one way per line
      * - ``busy_kept``
        - a last beat leaves its way busy
        - read outstanding exactly while the way is busy
      * - ``miss_parks_without_way``
        - a new miss parks without the way it allocated
        - busy way has a request parked on it
      * - ``late_merge_asleep``
        - a merge in the cycle of its way's last beat enters the queue
          asleep
        - parked entry waits on a way fetching its line
      * - ``held_way_evicted``
        - the victim may be a held way
        - held way is not evicted before its replay
      * - ``no_release_wake``
        - a replay that held a way wakes nobody
        - entry without a way has a wake coming
      * - ``replay_behind_head``
        - woken entries wait while a new request is at the head, so a held
          head and the woken entry with no way that it waits for block each
          other
        - every request completes (liveness)

   Letting the victim be a busy way changes nothing in the hold model (the
   same 2,596,645 states and no error), because every busy way is held, so the
   check that a way is never fetched again while its read is outstanding has
   no planted fault. Nor has the assertion
   ``park_in_flight``, which no one-line change of the rules reaches.

Two planted changes were not caught, and both explain a rule:

* Letting the victim be a discarded way changes nothing, because a discarded
  way always has its parked requests and is excluded as held.
* A discarded way that matches a new request gives no stale data, because the
  fill leaves the way invalid and the request misses again. It only costs a
  park, so the rule that a discarded way never matches serves progress.

``make model-faults`` keeps two planted faults in the first two models and the
thirteen of the hold model above. Without the same-cycle wake the cycle model
fails "parked entry waits on a way fetching its line" after 6
steps. With a discarded way turning valid at its last beat the message model
fails "one way per line" after 6 steps. In the message model's trace X misses
into way 0, its first beat arrives, the invalidate is requested and applied,
a new request for X misses into way 1, and the old last beat makes way 0 valid
while way 1 is pending for X.

Still open:

* The hold model checks the design's T0 order (invalidate ahead of woken
  entries), its wider wake of entries with no way and the hold of C2 in one
  set and with no bound on parks, and proves liveness for them only with
  three replay entries.
* The message model checks error responses only on reads of set 1 and has no
  liveness property.
* Decision 9 rests on fill beats and hits using the RAMs in the same stage. If
  fills were written earlier, the hold at T0 would be needed, and it is not
  modelled.

Each counterexample is a testbench case, listed under Verification.

Floorplan
---------

The die is about 2:1 with its long side east-west. The outline was fixed at
RTL freeze from 53% utilization, counted over the standard cells of all levels
and the 32 SRAMs, and is a goal on ``die_area_um2`` from then on. The sizes
down to Die and partition size are the plan's estimates from planned cell
counts. The floorplan at RTL freeze, given after them, takes the same
arithmetic to the measured areas and rounds its sizes onto the track and row
grids.

Areas
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um2)
   * - standard cells (estimate)
     - 202,000 x 0.15
     - 30,300
   * - data RAMs
     - 16 x 33.25 x 46.8 = 16 x 1,556.1
     - 24,898
   * - return RAMs
     - 16 x 8.36 x 33.6 = 16 x 280.9
     - 4,494
   * - total placed area
     -
     - 59,692
   * - die at 53%
     - 59,692 / 0.53
     - 112,600
   * - die at 2:1
     - sqrt(112,600 / 2) = 237.3
     - 474 x 238

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

The partitions sit in two rows of four. The north row is placed R0 and the
south row MX, so that every partition turns its interface edge to the spine.
Partitions are placed on the M7 track grid (0.064 um) and the row grid
(0.27 um).

Plain channels of 10 um separate the columns (9.984 um as built, the limit is
12 um). A channel carries north-south wires on M3, M5 and M7
(27.8 + 20.8 + 15.6 = 64.2 tracks per um), so at 70% use it holds about
10 x 64.2 x 0.7 = 450 wires. The three channels and M7 over the south
partitions carry the quad port wires (about 730) between the south strip and
the spine with room to spare.

Spine
~~~~~

The spine runs east-west between the rows. It holds the crossbar, the
scoreboard, the gather with its output queue, and the through bus. It is sized
from its wires, not its cells. The worst cut is between the middle columns,
where the traffic of four banks crosses:

.. list-table::
   :header-rows: 1

   * - Wires at the middle cut
     - Count
   * - return data, 4 banks x 128
     - 512
   * - through bus
     - 288
   * - requests, 4 banks x 55 (valid, line, offsets, slot, pixel)
     - 220
   * - done notices, read commands and credits, 4 banks x 18
     - 72
   * - total
     - about 1,100

Over the partitions the top cannot run east-west, because M6 belongs to the
partition grid and M7 runs north-south. In the spine it runs east-west on M2,
M4 and M6. M4 and M6 give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um, and M2
is left to the cells. At 70% use after cells and vias, the spine needs
1,100 / (36.5 x 0.7) = 43 um, and we make it 45 um.

North strip
~~~~~~~~~~~

The north strip holds the AXI4 and AXI4-Lite port registers, the miss arbiter,
the register block with the event counters, and the east-west run of the fill
broadcast. The fill and the miss requests of each column cross the north
partition on M7 between the power straps, so they stay off the spine. The
strip is sized from its worst cut, beside the arbiter in the middle, where the
traffic of four banks crosses:

.. list-table::
   :header-rows: 1

   * - Wires beside the arbiter
     - Count
   * - fill broadcast (256 data, 4 set, 2 way, last, error, 4 bank valids)
     - 268
   * - miss requests and credits, 4 banks x 35
     - 140
   * - bank status and events, 4 banks x 5
     - 20
   * - total
     - about 430

At 70% of 36.5 tracks per um the strip needs 430 / 25.6 = 16.8 um, and we make
it 17 um. Note that the fill and miss requests alone (about 410 wires) would
already take 94% of the 438 tracks of a 12 um strip.

South strip, margins and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The south strip, about 8 um, holds the quad port buffers. The quad wires run
  straight north from their pins, so the strip carries almost no east-west
  traffic.
* Margins of about 6 um at the west and east edges hold only the port
  buffers of the through bus.
* The through bus has 500 ps outside each port and a whole period between
  its two stages, so the stages divide the die in the ratio 1:2:1. Each
  stage (288 scan flops of 0.36 um2, about 105 um2) stands in a 10 um slice
  of the spine, a quarter of the die from its edge. The segments are then
  about 120, 240 and 120 um, against 10, 460 and 10 um with the stages in
  the margins, which left the whole run between the stages in one cycle.
* Quad ports are on the south edge and AXI4 and AXI4-Lite on the north.
  ``ldst_in`` is on the west edge and ``ldst_out`` on the east edge, at the
  height of the spine. Quad signals reach the spine over the south partitions
  on M7 and through the channels.

Die and partition size
~~~~~~~~~~~~~~~~~~~~~~

* Width: 6 + 4 x 108 + 3 x 10 + 6 = 474 um.
* Height: 8 + 84 + 45 + 84 + 17 = 238 um.
* A partition is then about 108 x 84 um = 9,072 um2. Its four RAMs take
  3,674 um2, and its 23,000 cells (3,450 um2) fill about 64% of the remaining
  5,398 um2.
* The top's own 18,000 cells (2,700 um2) sit in the spine, strips and margins
  at low density, because those are sized by wires.
* Die utilization: 59,692 / (474 x 238) = 52.9%.

Inside the partition all signal pins are on the interface edge and the clock
pin is at its centre. The return buffers sit near the interface edge, the tag
and replay flops in the middle, and the two data RAMs along the far edge. The
RAMs have their pins on the M4 edge at x = 0, so RAM A is mirrored (MY) at the
west end and RAM B sits R0 at the east end, and both turn their pins toward
the logic between them (108 - 2 x 33.25 = 41.5 um wide).

Floorplan at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~

The flow builds this floorplan from the areas measured at RTL freeze (see RTL
freeze). Until then it built the trial-netlist floorplan, which took the
plan's sizes: a partition of 108.864 x 85.86 um and a die of 477.468 x
241.920 um.

The partition is 110.592 x 87.48 um (9,675 um2).

* Width: 111 um, rounded to whole steps of 1.728 um, the least common
  multiple of the M7 pitch (0.064), the site (0.054) and the M1 pitch (0.036),
  so that every copy stands on the top's M7 tracks: 64 x 1.728 = 110.592 um.
* Height: 86.5 um, taken as whole row pairs of 0.54 um so that rows, rails and
  straps mirror onto themselves in MX, with two pairs added because the areas
  measured on the first outline of this size came to 53.6% of it:
  162 x 0.54 = 87.48 um.
* The core edge is 1.08 um inside the outline, and each RAM stands against
  it with its origin on the 0.048 um pitch of M4 and M5. The data RAMs sit
  along the far edge, RAM A mirrored at the west end and RAM B upright at the
  east end. The return buffers stand under them, RAM 0 mirrored and RAM 1
  upright, eight rows above the core edge, which leaves room for the output
  registers of the read data. Cells in a 3 um strip in front of each RAM's pin
  edge are held to half density, so that the RAM's nets can turn from M4 onto
  M3 and M5.

The die is 484.164 x 245.160 um (118,698 um2, 1.97:1). Partition corners stand
on the M7 tracks in x and on the rows (0.27 um) in y, and the die edges on
whole site pairs (0.108 um) in x and whole row pairs in y.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned (um)
     - Rounding
     - Built (um)
   * - west margin
     - 6
     - up to the copy grid (0.576)
     - 6.336
   * - partition and channel, per column
     - 110.592 + 10
     - nearest step of the copy grid
     - 120.384 (channel 9.792)
   * - east margin
     - 6
     - die width up to a site pair
     - 6.084
   * - south strip
     - 8
     - up to a row
     - 8.10
   * - spine
     - 45
     - north row up to a row
     - 45.09
   * - north strip
     - 17
     - die height up to a row pair
     - 17.01

* Width: 6.336 + 4 x 110.592 + 3 x 9.792 + 6.084 = 484.164 um.
* Height: 8.10 + 87.48 + 45.09 + 87.48 + 17.01 = 245.160 um.
* The 62,856 um2 of cells and RAMs of the signed-off layouts fill 53.0% of
  it (52.8% before the top's denser M6 grid and its last ECO added buffers).

The top's cells are placed by region, and other cells may share each region:

* Through-bus stage one is fenced in a 10 um slice of the spine centred
  121 um from the west core edge, and stage two in one centred 121 um from
  the east core edge.
* The quad port registers stand along the south strip.
* The AXI4 and AXI4-Lite port registers, the miss arbiter (but for its input
  registers, which stand near their partitions), the register block and the
  counters stand in the middle 240 um of the north strip.
* An exclusive region without members keeps cells out of the channels, where
  the quad wires climb beside the south partitions and the fill and miss
  wires beside the north ones, and out of the margins beside the partitions.
* Global placement spreads cells over the partitions as if they were open,
  which left about 180 of the scoreboard's registers, with logic of theirs,
  in the strips. They lie in the fan-in of the gather's read scheduling
  registers, the top's longest paths (scoreboard through the release logic
  to those registers), which then crossed a partition and back. So after
  the first pass each strip becomes a region of the cells placed there,
  less the spine's units' registers and clock gates in the north strip, the
  scoreboard's in the south strip, and the strips' logic that connects more
  to the spine or to those cells than to the strip. The second pass and
  legalization keep the rest out of the strips; the regions then go, so
  that repair and the clock tree place their cells freely.
* Global placement and the repairs up to routing price the power of the
  sustained workload, played from the top's ports in the testbench's run
  ``workload`` over its steady-state window: where slack allows, busy nets
  are kept short and cells and buffers are chosen for power. On the same
  netlist and floorplan this took the top's own power from 45.40 to
  44.07 mW (release 1.3.4).

Pins follow the same plan. ``clk`` enters at the middle of the south edge and
``lite_clk`` at the middle of the north edge, both on M5. The quad ports,
scan ports and ``rst_n`` are on the south edge. The AXI4 and AXI4-Lite ports
and ``lite_rst_n`` are on the middle 240 um of the north edge, with the pins of
each AXI channel kept together. ``ldst_in`` and ``ldst_out`` are on the west
and east edges within the height of the spine.

Measured figures
~~~~~~~~~~~~~~~~

The table holds the figures of the runs named in it. The first synthesis is of
the trial netlists, with the partitions kept as boxes in the top's synthesis.
The trial placement is that of the trial-netlist floorplan. The signed-off
layouts are the frozen RTL's routed databases on the floorplan at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - partition cells at ``REPLAY_DEPTH`` 12 / 16 / 24
     - 23,000
     - 9,665 / 10,454 / 11,503
     - first synthesis
   * - partition registers at ``REPLAY_DEPTH`` 12 / 16 / 24
     -
     - 4,145 / 4,389 / 4,878
     - first synthesis
   * - top cells, own
     - 18,000
     - about 31,300 (10,686 registers)
     - first synthesis
   * - total cells
     - 202,000
     - about 123,300 (8 x 11,503 + 31,300)
     - first synthesis
   * - top cells, own, placed
     -
     - 57,607 (SLVT 15.2%)
     - trial placement
   * - partition utilization (cells and RAMs over core)
     -
     - 66.9%
     - trial placement
   * - partition cells over the area that the RAMs leave
     - 64%
     - 44%
     - trial placement
   * - standard-cell area (um2)
     - 30,300
     - 33,464 (8 x 3,060.5 + 8,979.7)
     - signed-off layouts
   * - partition (um)
     - 108 x 84
     - 110.592 x 87.48
     - floorplan at RTL freeze
   * - die (um)
     - 474 x 238
     - 484.164 x 245.160
     - floorplan at RTL freeze

The estimate of 202,000 cells is not reached. At the largest accepted depth
the first synthesis gives about 123,300 cells. Of the top's own cells, the
output queue with the gather takes about 12,300 and the scoreboard about
9,700. Placed counts are higher than synthesized ones, because placement adds
repair buffers (at the top, on the long spine and strip wires) and the clock
trees add their own cells.

Cells from synthesis to layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts hold 13,816 cells and 168 spares in each partition and 48,144
cells and 504 spares in the top, 158,672 cells and 1,848 spares in all,
against 12,057 and 31,234 synthesized (``make size-breakdown`` on the
release run of 1.3.5; the top's synthesis count leaves out the eight
partition boxes). Scan adds no cell, since every flop is swapped for its
scan twin under the same name. Synthesized gates without a name of their
own are counted with the unit whose registers they feed.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition
     - Top
   * - synthesized, kept
     - 11,906
     - 30,048
   * - clock tree
     - 368
     - 1,066
   * - clock gate copies
     - 0
     - 69
   * - hold buffers
     - 130
     - 1,155
   * - port buffers
     - 517
     - 1,416
   * - repair buffers
     - 657
     - 13,252
   * - repair logic
     - 111
     - 1,100
   * - tie cells
     - 127
     - 38
   * - placed cells
     - 13,816
     - 48,144
   * - spare cells
     - 168
     - 504
   * - taps / end caps / fillers
     - 384 / 632 / 71,103
     - 2,952 / 7,120 / 1,009,703

What the layout adds, by the unit that the cells feed:

* At the top, the repair buffers drive the long wires: 4,109 feed the
  gather, whose inputs come from the eight partitions and whose 512 texel
  bits leave at the south edge, 3,594 feed ports alone, 1,737 the
  scoreboard, 1,066 the east half of the load-store return bus and 1,039 the
  miss arbiter.
* The top's hold buffers sit mostly on input paths, whose budgets count from
  the mean clock arrival and get no credit for the shared clock path: the
  AXI4 read data into the fill distribution (530) and the quad inputs into
  the crossbar (350). 68 feed the gather.
* The top's clock tree counts the trunk, its taps, their delay stages and
  the builder's leaves (1,066 cells), 620 of them on the gather's
  registers. The clock gate copies (see Clock tree) are 67 of the gather's
  gates and 2 of the crossbar's.
* In the partition the RAM clocks are fed off the tree and hold repair pads
  only the ends that miss its margin (see Clock tree): 103 of its 130 hold
  buffers feed the partition's own cells outside its units. The 127 tie
  cells hold the return RAMs' unused inputs.

Every added cell is a buffer, delay cell, tie or tree cell that the layout
needs, or a spare cell (below); none was added to reach a size. The cell
limit of sign-off's ``size`` check counts the synthesized netlist, which
holds no layout cell and no spare.

Spare cells
~~~~~~~~~~~

Each level carries spare gates for later metal-only changes, about 1% of its
placed cells: small groups of inverters, buffers, NAND2, NOR2, a 2:1
selector, an XOR and D flops, each group with its own tie cell. The groups
stand on a regular grid through the partition's logic area, clear of the
RAMs, and along the top's spine and strips, so that any net is within a
group's reach. They are placed after global placement, legalised once and
then held in place through the later stages. Their inputs are tied, their
outputs are open, and they are RVT for the least leakage. The size
breakdown counts them apart from the logic, and the integration notes list
them by group and place and say how a metal-only change connects one.

Power grid
----------

The supply enters from package bumps on a 50 um pitch, alternating VDD and VSS
like a checkerboard, over the whole outline. On the die of the RTL freeze the
array has 10 columns and 5 rows, 50 bumps with 25 of each net, centred on the
die, so the first bump (VDD) stands at (17.082, 22.580) um. There is one supply
domain, with the nets VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - partition
     - M1, M2
     - east-west
     - rails on every cell row
   * - partition
     - M5
     - north-south
     - straps over the logic and across the RAMs to their M4 supply pins
   * - partition
     - M6
     - east-west
     - straps and the partition's supply pins, no signals
   * - top
     - M1, M2, M5
     - as in the partition
     - rails and straps of the spine, strips, channels and margins
   * - top
     - M6
     - east-west
     - narrow straps outside the partitions, joining M5 to M7
   * - top
     - M7
     - north-south
     - straps at fixed offsets from each partition's origin
   * - top
     - M8, M9
     - east-west, north-south
     - power-only meshes, M9 under the bumps

Partition signals stay on M1 to M5 and top signals on M1 to M7. The fill and
miss wires cross the north partitions on M7 between the vias that carry power
from M8 down to M6.

The drop at a cell grows with its distance from the nearest feed of its rail,
as in Sleep Transistor Distribution in Row-Based MTCMOS Designs, Section 3
(Problem Formulation), where the added resistance is taken as proportional to
the distance to the nearest sleep transistor. We apply this at both levels.

* In the partition the feeds are the M6-M7 via points. The top's M7 straps sit
  at the same offsets from every partition's origin, so all eight copies see
  the same feed points, although each copy sits at a different offset to the
  bump array. The via points are given as the partition's ``power.sources``,
  and one partition run covers all eight placements.
* At the top the feeds are the bumps. Because the array covers the whole
  outline, no point within the array is more than 50 um from a bump of its own
  net (the farthest point lies under a bump of the other net), and no corner
  of the die more than about 67 um. The top run over the whole die covers
  every partition placement.

The grid is sized for margin first and is not thinned later to win tracks.
These are the widths and pitches of the floorplan at RTL freeze. The power
grid scripts hold the values.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each net (um)
     - Note
   * - M1, M2
     - 0.018
     - 0.54
     - follow the rows
   * - M5
     - 0.12
     - 5.4
     - a VDD and VSS pair every 5.4 um, 0.072 apart, about 4% of M5
   * - M6, partition
     - 0.544
     - 5.4
     - straps every 2.7 um, alternating, about 20% of M6
   * - M6, top
     - 0.288
     - 5.4
     - a strap every 2.7 um, alternating, in the spine, strips, channels and
       margins, about 14% of the spine's M6 tracks; at 10.8 um the north
       strip's top rows dropped 2.17% on VDD
   * - M7
     - 0.544
     - 10.752
     - a pair every 168 M7 tracks, 10 pairs over a partition, the first VDD
       strap at x = 2.640 from its origin
   * - M8, M9
     - 2.0
     - 10.0
     - power only, VDD and VSS 5 um apart, with a pair centred on each bump
       row (M8) and each bump column (M9)

* The partition's M6 straps alternate every 2.7 um outward from its
  horizontal centre line, with VDD on the line. Each net is then
  mirror-symmetric about that line, so the feed points hold whether the copy
  is placed R0 or MX. The grid step checks that every strap has a mirror of
  its own net.
* The top's M7 straps are centred on M7 tracks of each partition's origin.
  Where one crosses a partition's M6 strap of its net, an M6-M7 via is a feed
  point. That gives 310 feed points per partition (150 VDD and 160 VSS), and
  the top's grid step checks that all 2,480 of the eight copies lie under a via
  of their own net.
* The M8 and M9 straps are aligned to the bump array, so that every bump
  stands over straps of its own net.
* Via cuts keep the kit's spacing rules with a cut pitch of 0.078 um between
  M6 and M7 and 0.114 um between M8 and M9.
* Sign-off takes the bumps as ``power.sources`` at the top: under each bump's
  16 um pad, a point every 2 um along each M9 strap of the bump's net, which
  gives 400 points for each net.

IR budget
~~~~~~~~~

The requirement is a static drop within 3% of VDD per rail at 1.25 times the
peak-workload power. Static drop scales with current, so this is
3% / 1.25 = 2.4% at the workload's own power, which sign-off measures. The drops
of the two levels add, so we share the 2.4%:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Share
     - At 0.7 V (TT)
   * - top
     - bump
     - partition M6
     - 1.6%
     - 11.2 mV
   * - partition
     - M6-M7 via points
     - cells
     - 0.8%
     - 5.6 mV
   * - total
     -
     -
     - 2.4%
     - 16.8 mV

RAM power
~~~~~~~~~

For analysis every RAM counts 5 mW per 64x256 and 2 mW per 128x64 at 1 GHz,
given as ``power.macro_mw``. In the peak workload every bank is active, so a
partition's RAMs count 2 x 5 + 2 x 2 = 14 mW and all 32 count 112 mW. The
figure holds only while each RAM is enabled for its own accesses alone, as
the data stage and return buffer under Bank units give them, and our own
build of the testbench counts the enables at the RAM pins against those
rules (see Verification).

The kit's Liberty for these RAMs carries its own clock-pin energy (about
2.7 mW per clock at 1 GHz) and leakage, which would be counted on top of
``macro_mw``. Sign-off therefore reads run-time copies of the RAM Liberty with
internal power and leakage taken out, made by a committed script in
``power/``, so that the RAMs are counted once. ``power/instances.tsv`` shows the
result per instance.

Clock tree
----------

Each partition builds its own tree from its clock pin. At the top, ``clk``
reaches the eight partition pins through a trunk that the flow draws from
the floorplan, and the top's own registers hang on taps of that trunk, from
which the tree builder builds their leaves. Each tap is delayed until its
registers meet the partitions' registers, whose mean insertion the routed
partition writes beside its timing views. ``lite_clk`` is built of the same
stages as the ``clk`` path to the north strip and delayed to the same
target. Flat timing of the whole design checks both clocks.

Top trunk
~~~~~~~~~

The partition pins stand on the spine's edges, at the centre of each copy's
interface edge: four columns 120.384 um apart, each with a north pin at
y = 140.67 um and a south pin at y = 95.58 um. The ``clk`` port is at the
middle of the south edge, under the middle channel. The trunk is an H-tree
over those points. The flow finds the pins by query and computes every place
from them, so the tree follows the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Drives
   * - root
     - south strip, on the middle channel's centre line
     - 120 um of M7 up the channel to the spine's centre line, the south
       strip's tap beside it
   * - half (2)
     - spine's centre, one for each half
     - 120 um of M6 along the spine to the half's centre
   * - column (4)
     - half's centre, one for each column
     - 60 um of M6 to the column, then 22.5 um of M7 north and south
   * - pin (8)
     - beside each partition pin, in the spine's outer row
     - under 2 um to the pin
   * - north branch
     - spine's centre
     - 120 um of M7 up the middle channel to the north strip's tap
   * - tap branch (2)
     - spine's centre, beside each half's stage
     - 120 um of M6 to the two column taps at the half's centre

Every stage is a ``BUFx12`` (SLVT). Every partition pin has the same four
stages and the same wire lengths behind it, and both halves carry the same
loads: each half's net drives its two column stages alone, and the column
taps hang on the tap branches. Stages that share a point stand 3 um apart,
mirrored about the die's centre line, and the north branch and the tap
branches four rows off the spine's centre line, so that no spot of the grid
feeds them all (the top's worst drop of release 1.2 was where the middle
channel opens into the spine). Each trunk cell stands at the free site
nearest its computed place, in the nearest row that reaches it, and is
locked there before the other cells are legalized, so that mirrored stages
keep mirrored places and their nets keep equal lengths. A tap whose leaves
are too slow even from the half's centre would move to the spine's centre,
on the root's net, whose loads every pin shares, and a half's tap stage
whose two column taps had both moved would leave the design. No tap moves
in the present layout.

The trunk runs on M7 north-south and on M6 east-west. These are the top's
own layers where it runs: M7 is the highest north-south signal layer, the
one that the top owns over the partitions and that the channels carry, and
M6 belongs to the top in the spine, where the partition grid does not
reach. They are the least resistive signal layers, 12.5 and 14.1 ohm/um as
extracted, against about 19 ohm/um on M5. The rule doubles the spacing on M6 and M7 (0.064 um), which
halves the coupling to neighbouring wires. The width stays at the least,
0.032 um: the kit's next width on M6 and M7 is 0.16 um, which needs bar
cuts beneath it, and the router wrote such wires at the least width. In the
middle channel (9.792 um, 153 M7 tracks) the root's and the north branch's
runs take three tracks each. The channel's M5 supply pairs lie on M5 and
cross the trunk only under its two buffers' via stacks. The nets of each
level are asked to keep equal lengths.

.. list-table:: Stage delays on the wires as the flow extracts them for sign-off (OpenROAD's extractor with the kit's rules), release 1.3.5 (ps)
   :header-rows: 1

   * - Stage
     - SS
     - FF
   * - port to root output
     - 32
     - 18
   * - root's wire and half stage
     - 56
     - 44
   * - half's wire and column stage
     - 51
     - 38
   * - column's wire and pin stage
     - 40 to 41
     - 29 to 30
   * - partition pin
     - 179.5 to 181.0
     - 129.0 to 130.3

The wires take a larger share at FF, where the cells speed up and the wires
do not: the pins arrive at 0.72 of their SS time, while a buffer stage takes
0.68 and the partition's own tree 0.65. The taps' delay stages are cells, so
a tap that meets the partitions at SS comes a few ps early at FF.

Taps
~~~~

.. list-table::
   :header-rows: 1

   * - Tap
     - Place
     - Registers
   * - south
     - beside the root
     - the south strip's, about 1,340 with those behind its clock gates
   * - north
     - north strip, at the middle channel's head
     - the north strip's, about 1,020
   * - column 0 to 3
     - the half's centre
     - the spine's and margins' registers nearest each column, 1,520 to
       2,540

Registers go to the tap of their region: the strips to their taps, all else
to the nearest column. A clock gate goes by its registers, not by its own
place. Where a gate's registers lie in the regions of several taps, the
gate is copied once for each further tap: the copy takes the same enable
and test enable, stands at the centre of its registers and clocks those
alone, and the original keeps the largest group. The gather's 32 texel
gates (128 registers each, spread over the south strip and both halves of
the spine), its output gate and the crossbar's two input gates are copied
so, 69 copies in all: the synthesized netlist's 81 clock gates at the top
are 150 in the layout.
Each gated branch then stays within its tap's part of the die, as an
ungated register does. A gate with its registers across a row of partitions
or along the spine takes 100 to 150 ps at SS from the gate to its
registers, which leaves a column tap too slow to be fed at its half's
centre.

The builder takes each tap as a clock of its own while it builds the leaves,
so that it builds the gated branches too and leaves the trunk standing. Its
leaves reach their registers in about 120 ps (column 3) to 160 ps
(column 2) at SS from the half's centre, and in about 190 ps from the
south tap, whose gated branches fill the south strip. Each tap then gets delay stages, each a
``BUFx12`` in front of the tap driving the next one's input alone, so that a
stage adds about 20 ps at SS and scales between corners as the trunk does.
Stages go in while they bring the worse of SS and FF nearer to the
partitions' mean register arrival: each copy's pin arrival plus the
partition's own mean insertion. The clock stage does this on estimated
wires, and the ECO stage again on the routed wires as sign-off extracts them
(OpenROAD's extractor with the kit's rules), where it adds or removes stages
and routes them. The layout tool's own extraction reads the top's clock
wires faster than sign-off's, by several picoseconds at FF, so the taps are
not aimed on it.

``lite_clk``
~~~~~~~~~~~~

``lite_clk``'s 128 registers sit in the north strip. The ``clk`` registers
they exchange data with are mostly ``u_scoreboard``'s in the spine (the ends
of ``lite_clk`` paths) and the event counters in the north strip (the starts
of paths into ``lite_clk``), on the column taps and the north tap. Its path
takes the same stages as the ``clk`` path to the north strip: a root
``BUFx12`` at its port, a tap ``BUFx12`` and the builder's leaves, with delay
stages of the same cell in front of the tap. It is delayed to the same target
as every ``clk`` tap, the partitions' mean, which is also the mean that every
``clk`` tap is held to, on estimated wires at the clock stage and on
sign-off's extraction of the routed wires in the ECO stage. It needs more
stages than the ``clk`` taps because its port stands beside its registers,
while ``clk`` comes up 240 um from the south edge.

Partition
~~~~~~~~~

* The builder balances the registers with SLVT buffers, ``BUFx4`` to
  ``BUFx12``, and a ``BUFx12`` root, held to 10 ps without looking at the
  data paths. Given 20 ps and the timing, it kept the whole bound back for
  skew on purpose and for routing, and the routed registers spread over
  35 ps at SS.
* The RTL's clock gates (``ICGx2``, RVT) take the SLVT flavour at the same
  size before the tree is built, at both levels. They were the slowest stage
  of the latest branches (31 to 38 ps a gate at SS against 22 to 27 ps for an
  SLVT buffer), and the partition's mean insertion at SS fell by 21 ps with
  them.
* The register spread is bounded at 35 ps at SS on sign-off's parasitics.
  The plan's 20 ps was not reached in three attempts: the routed tree
  rebalanced afterwards for 10 ps (no change), the tree built without timing
  at 10 ps (31.1 ps) and the SLVT gates (32.8 ps with the 10 ps tree,
  34.8 ps with the 20 ps timed tree). About 11 ps of every figure is the gap
  between the early and the late arrival at one register, which the kit's
  clock pins give through their smaller early capacitance. The rest is 10
  to 13 ps of routed wire on the tree's first two levels, which the
  builder's estimate does not see.
* The RAM clock pins are taken off the tree while it is built. Each RAM gets
  a ``BUFx12`` beside its clock pin, fed by a ``BUFx12`` of its own beside
  the root from the partition pin's net. The feeds keep the RAMs' wires off
  the tree that the builder balanced: hung on it afterwards, they bring the
  tree's spread from 12.6 to 22.4 ps and some 600 hold buffers into the
  data stage.
* The RAMs come 67.7 ps ahead of the registers at SS and 41.7 ps at FF
  (Figures below), as planned. Each RAM input asks for 50 ps of hold at every
  corner, and the RAM input paths have over 200 ps of setup to spare, so the
  early RAM clock spares a hold buffer on each of some 700 RAM inputs. The
  RAMs' clock-to-output is 218 ps in their typical view (196 ps with the
  early derate), which leaves the RAM output paths over 100 ps of hold at
  FF.
* Hold repair pads only the ends that miss its margin, at every stage.

Figures
~~~~~~~

.. list-table:: Release 1.3.5 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Goal
   * - ``clk`` at all 49,590 flops, min / mean / max (spread)
     - 305.7 / 328.8 / 351.7 (46.0)
     - 209.0 / 225.8 / 241.3 (32.3)
     - spread at most 50 and mean at most 326.6 at SS
   * - the top's own 10,558 flops, min / mean / max
     - 312.2 / 334.4 / 351.7
     - 209.0 / 225.4 / 239.0
     -
   * - each copy's flops against the top's own, mean
     - -7.9 to -6.4
     - -0.3 to +1.0
     - within 10
   * - ``lite_clk`` at its flops against the top's ``clk`` flops, mean
     - +6.1
     - -4.3
     - within 10
   * - partition pins from the block's ``clk`` pin (spread)
     - 180.5 to 182.1 (1.6)
     - 130.3 to 131.5 (1.2)
     - spread at most 5
   * - partition alone from its pin, min / mean / max (spread)
     - 124.9 / 142.1 / 157.7 (32.8)
     - 80.2 / 92.9 / 105.4 (25.2)
     - spread at most 35 at SS
   * - RAM lead over the partition's flops
     - 67.7
     - 41.7
     - 60 to 70 at SS
   * - ``clk`` at the 32 RAMs, min / mean / max
     - 250.5 / 259.6 / 268.9
     - 178.8 / 184.2 / 189.9
     -

The spread over all registers meets its goal. The mean insertion, 328.8 ps,
misses its goal of 326.6 ps, release 1.2's figure. The partitions' flops
come at 327.3 ps on average: the trunk's four stages over wires of the
least width bring the pins at 180.5 to 182.1 ps on sign-off's parasitics,
and the partition's own mean of 142.1 ps comes on top. The top's own flops
come at 334.4 ps, 7 ps after them: each tap is aimed at the partitions'
mean at the worse of SS and FF and moves in whole stages of about 19 ps, and
at FF the top's flops and the copies' stand within 1 ps of each other.
``lite_clk`` is aimed at the top's ``clk`` flops in the same way, with its
tap's size as a finer step: +6.1 ps from them at SS and -4.3 ps at FF,
both within 10 ps. The clock tree power at TT, 14.68 mW, misses its goal of
13.22 mW. These two misses are open (``signoff/pending``).

The figures are those of the clock figures report on the final layouts with
sign-off's parasitics (``make handoff``, ``clocks/``), without derates, each
clock port driven by a ``BUFx2_ASAP7_75t_R``.

Scan chains are stitched again once the tree stands (see Test), with the
flops of each leaf net together, so that most scan hops share their whole
clock path.

Clock gates (``tl1_clock_gate``) sit on groups of registers that load
together:

* In the bank: each tag, the way states of the tag array, each request-queue
  entry, the T1 register, each replay entry, the fill, select and done
  registers of the data stage, the miss register and the return buffer's
  output register.
* In the top: the entries of each skid queue (quad port and register block),
  the fields of each scoreboard slot, each pixel of each output-queue entry,
  the slot, warp and error bits of each entry, and the output register.

Their test enable is ``scan_en``, unregistered, so every gate is open during
shift. Their enable includes the domain's reset.

Test
----

We use full scan with muxed scan flops (SDFH). Chains are stitched by location
after global placement and never mix ``clk`` and ``lite_clk``, so that no shift
path runs between the two trees. Once the clock tree is built, each clock's
chains are stitched again in the same stripes and bands with the flops of one
leaf net kept together. Each chain keeps its ports and length. In release
1.0, stitched by place alone, neighbouring flops hung on different leaves,
their clock paths parted near the root, and nearly every hop took hold
buffers (about 2,500 in each partition and 7,700 at the top). The four asynchronous flops of the two reset
synchronizers stay off the chains. The memories are not covered by scan.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Count
     - ``scan_in`` / ``scan_out`` index
     - Flops per chain
   * - 4 per partition
     - ``clk``
     - 8 x 4 = 32
     - 4b + c for chain c of bank b
     - about 1,220 (estimate)
   * - top
     - ``clk``
     - 4
     - 32 to 35
     - 2,639
   * - top
     - ``lite_clk``
     - 1
     - 36
     - 126
   * - total
     -
     - 37
     -
     -

The top's lengths are those of the trial placement. The partition's chains
hold its 4,878 flops at ``REPLAY_DEPTH`` 24, about 1,220 each. The stitched
netlist of depth 16 gave chains of 1,097 and 1,098 flops. The kit's SDFH has
only an inverted output, so each chain inverts its data at every flop.

Each partition's chains come out at its interface edge and are joined to the
top's ``scan_in`` and ``scan_out`` on the south edge. A simulation shifts a
pattern through every chain in ``shift`` mode.

The scan ports are timed at the 10 ns shift period against the clock of
their chain (``clk``, or ``lite_clk`` for chain 36), with half the period
outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, max (ns)
     - External delay, min (ns)
     - Inside, setup (ns)
   * - ``scan_in[*]``, ``scan_en``
     - 5.0
     - 0
     - 10.0 - 5.0 - 0.03 = 4.97
   * - ``scan_out[*]``
     - 5.0
     - 0
     - 4.97

Both sign-off modes hold ``scan_en`` constant by case analysis, so its own
paths are timed in a third set of constraints, shift with ``scan_en`` free
(``erne_tl1.shift_enable``). It covers the port, the buffer tree across the
die and each of the 50,688 test enables of scan flops and clock gates, setup
at SS and hold at FF, in the flat timing check. The flow repairs the tree for
slew, load and hold on the routed top. Its setup is not repaired there, since
``scan_en`` changes only in shift, but the tree is far inside its budget
(the measured figures are in the run records).

Timing budgets
--------------

Every port delay, at the top and at the partition, counts from the mean
clock arrival at the level's registers in each corner (a reference register
at that mean, as sign-off's port budgets do), not from the clock pin. The
chip delivers ``clk`` to the block early by the block's insertion, as the top
does for its partitions; the integration notes give the insertion at each
corner.

Partition ports are registered on both sides, so a boundary path is a
register, a wire and buffers. Each partition port gets 50% of the period on
each side (500 ps; 454.5 ps in the 1.1 GHz grade).

The partition's functional inputs take 15 ps as their earliest arrival after
the partition's mean clock arrival, in place of 0. Like the other budgets,
the 15 ps counts from a reference register at the mean, so it follows the
corner. They all come from
registers of the top, whose clock-to-output, wires and buffers bring them at
least 19.7 ps after that mean at FF (flat timing of release 1.0, the
earliest being ``fill_valid`` of ``u_bank2``; the request inputs follow at 23
ps, the fill data at 95 ps). A minimum of 0 made the partition pad every
input path for an arrival that never occurs. The partition's timing view
carries the hold that its inputs then need, so the top's hold repair pads
the top's side of any path that arrives earlier, for every copy. The same paths launch in shift,
so the minimum holds in both modes. The scan inputs come from the top's ports
through buffers alone, and are taken as early as 10 ps before the mean (one
reached ``u_bank6`` 0.4 ps before it in the first flat timing of this
release). The flat
timing check measures each copy's inputs against these minimums in both
modes at both corners, and fails below them. It names for each copy the
input with the least margin over its minimum. On the layouts of release
1.3.5 the least margin of a functional input is 17.1 ps, at
``u_bank0/req_pixel[1]``, 32.1 ps after the mean at FF, and that of a scan
input 26.4 ps, at ``u_bank2/scan_in[2]``, 16.4 ps after it, the same at
both grades.

The reference register is chosen among the registers of the level that is
timed. Flat timing of the whole block chooses it among all registers, most
of them the partitions', whose mean may lie several ps from the top's own
(the copies' flops came up to 9.2 ps after them at FF in release 1.3.4, and
up to 7.9 ps before them at SS in release 1.3.5). The
top's ECO stage therefore repairs its outputs' hold with 8 ps more than the
budget and its functional inputs' hold with 12 ps more, and all other hold
at FF to 12 ps, paths between ``lite_clk`` and ``clk`` to 10 ps more. Sign-off's
top run takes its reference register near the mean on its own parasitics,
and read hold below the flow by up to 12 ps on the AXI4 read port's ready
input and by 7 ps on a ``lite_clk`` to ``clk`` path before these margins (run
record of release 1.3, Trials). The ECO stage repairs on the layout tool's
own extraction. A last stage (``08_hold``) reads the ECO stage's wires as
sign-off extracts them and pads every end under 10 ps at FF with the kit's
delay cells at its load pin; only the padded nets are routed again.

At the top-level ports the external delays leave the following for the path
inside, after 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock period (ns)
     - External delay (ps)
     - Inside (ps)
     - Inside at 1.1 GHz (ps)
   * - ``quad_in_*``, ``quad_out_*``
     - 1.0
     - 400
     - 1,000 - 400 - 30 = 570
     - 909 - 400 - 30 = 479
   * - ``m_axi_*``
     - 1.0
     - 550
     - 1,000 - 550 - 30 = 420
     - 909 - 550 - 30 = 329
   * - ``s_axil_*``
     - 2.0
     - 900
     - 2,000 - 900 - 30 = 1,070
     - 1,818 - 900 - 30 = 888
   * - ``ldst_in``, ``ldst_out``
     - 1.0
     - 500
     - 1,000 - 500 - 30 = 470
     - 909 - 500 - 30 = 379

Every input is captured in a register before any logic and every output comes
from a register, with three written exceptions. The ready inputs of the channels
that the block drives (``quad_out_ready``, ``m_axi_arready``,
``s_axil_bready``, ``s_axil_rready``) drive the load enable of their output
register directly, within the inside budget above. The valid inputs behind a
skid queue (``quad_in_valid``, ``s_axil_awvalid``, ``s_axil_wvalid``,
``s_axil_arvalid``) reach the queue's ready register through one gate, within
the same budget. The valid and ready outputs pass through the AND with
``port_open``.

We use LVT cells throughout, and SLVT only on paths that need it and in the
clock trees' buffers, at most 35% of cells.

Placed timing at SS, with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, must be within 5% of the period before routing starts (45.5 ps
at the 0.909 ns that the layout is closed at).
Global placement is timing-driven. Nets on failing paths get weights that grow
as their slack falls, as in the net-weighting method of Timing-Driven
Placement (Net-Based Approach), so the long spine and port wires are pulled
short first.

RTL freeze
----------

The RTL is frozen. The last changes before freeze were the hold of finding C2
in the bank's tag pipe and the bank assertions' behaviour under an unknown
reset. From freeze on, an RTL change needs a reason from a report, a review or
a failing test, and CI measures line and branch coverage at both levels on
every run.

The outline was derived from areas measured with the frozen RTL, laid out on
the trial-netlist floorplan: 3,053 um2 of cells in a partition, 8,861 um2 in
the top, and 3,674 um2 of RAMs in a partition, 62,676 um2 in all. At 53% that
needs about 118,300 um2, or 486 x 243 um at 2:1, and the floorplan at RTL
freeze rounds it onto the grids as described there. On a first outline of
that size (partition 110.592 x 86.40 um) the areas grew to 63,103 um2, 53.6%,
so the partition was made two row pairs taller.

The signed-off layouts give these areas on the final outline. Cell areas are
of the routed databases without fillers, and the RAM areas are those of their
abstracts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - RAMs
     - RAM area (um2)
   * - partition, one copy
     - 17,129
     - 3,060.5
     - 2 x 64x256 and 2 x 128x64
     - 3,674.0
   * - partitions, eight copies
     - 137,032
     - 24,484
     - 32
     - 29,392
   * - top, own
     - 62,755
     - 8,980
     -
     -
   * - all levels
     - 199,787
     - 33,464
     - 32
     - 29,392

* Die: 484.164 x 245.160 um, 118,698 um2 (1.97:1, long side east-west).
* Utilization: (33,464 + 29,392) / 118,698 = 53.0%.
* Partition: 110.592 x 87.48 um, 9,675 um2, 69.6% of it in cells and RAMs.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking top-level testbench is written from the interface document by
someone other than the RTL's author. Its reference model keeps the L2 memory
image, predicts the texels and error bits of every quad from the rules in the
interface document, and checks the order of quads within each warp. It
instantiates ``erne_tl1`` as ``dut`` with no parameter override and uses no
hierarchical references into it. Our own build of it (``make bench``) also
binds a monitor into the model of each RAM macro, which counts the macro's
read and write enables at its pins. At every counter check the testbench
then compares these counts with what the accepted quads and the L2 beats
call for. The sign-off command's bench may not reach inside the design, so
its builds leave the monitors out and skip this comparison. Each run ends
with ``BENCH PASS``, a watchdog stops a hung run, and all runs together take
under 40 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it drives and checks
   * - ``workload``
     - sustained run: 32 warps in round robin, each quad on one half of the
       banks (see Throughput and occupancy), one quad in eight missing on all
       four pixels, L2 latency 40 cycles, through bus toggling.
       Prints ``FIGURE hit_quads_per_cycle`` and gives the activity for power.
   * - ``latency``
     - uncontended hits. Prints ``FIGURE hit_latency_cycles``, the worst seen.
   * - ``misses``
     - misses, merges on pending ways, evictions, sets with every way pending,
       and the victim of every miss in every set of every bank against the
       testbench's own pseudo-LRU tree
   * - ``conflicts``
     - two, three and four pixels of a quad on one bank and on one line
   * - ``backpressure``
     - ``quad_out_ready``, ``m_axi_arready`` and L2 return gaps at random
   * - ``errors``
     - non-OKAY beats and stray beats
   * - ``replay``
     - wake in the cycle of a park, fill beats next to hits on the same RAM
       half, interleaved beats, replay and request queues filled, a stream of
       misses into one set under a latency bound, hits in every set beside
       entries parked with a way
   * - ``invalidate``
     - invalidate-all against pending fills and requests in flight, and in
       every bank an invalidate between the replays of two requests on one
       way, after which the victim of the next miss shows that the first
       replay's hit updated the tree
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle after
       each reset
   * - ``registers``
     - every register, access rule and response, ready back-pressure on the
       AXI4-Lite port
   * - ``order``
     - in-order release within a warp, slot reuse, allocation in the cycle of a
       release of the same warp
   * - ``throughbus``
     - ``ldst_out`` equal to ``ldst_in`` two cycles earlier, through both resets

The limits hold ``hit_quads_per_cycle`` at 1.0 at least and
``hit_latency_cycles`` at 16 at most. Only the latency run prints the latency
figure.

The files of this testbench are locked, so the top's sign-off names an extra
testbench, ``tl1_invalidate_tb`` (``make bench-extra``), for its mutant and
coverage checks outside a release. It drives only the AXI4-Lite port and
keeps the rest of the block idle. Its one run, ``idle``, times six
invalidates against the interface document's 7 ``lite_clk`` cycles: AW and W
together, either one first, ``bready`` held low, and one with a STATUS read
inside it, which must show INVALIDATING. STATUS and CONTROL are read back
after each. The top's sign-off also plants a fault (a core that drops its
acknowledge one cycle after raising it), and this run must then fail.

Beyond the sign-off command, short scripts of our own cover a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, and flat timing across the hierarchy.
Results and the runs that gave them are recorded in ``runs/``.

Testbench cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finding of the models gives one case at the ports. Line L has bank
L[2:0], set L[6:3] and tag L[33:7]. The L2 model must be able to hold R
responses and to release beats in chosen cycles.

The hold model found no counterexample against the design as built, so it
adds no case. The T1 term of the hold has no case of its own. The runs
``misses`` and ``replay`` stream misses into one set, and whether either fails
without that term was not tried.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Case
     - Stimulus and expected outcome
     - Run
   * - Full replay queue (C1)
     - With every R response held, send ten quads of one warp whose four
       pixels all use line X of bank 0, then return X's two beats. Exactly one
       AR is issued (``araddr`` = X x 64, ``arid`` = {3'b000, X[6:3], way}).
       ``quad_in_ready`` falls once bank 0's replay queue (24) and request
       queue (8) are full and rises after the fill. The quads leave in order
       with X's texels and ``quad_out_error`` = 0. In a second form, more
       lines of bank 0 than ``REPLAY_DEPTH``, no more in a set than it has
       ways, miss with long latency, and the bank's outstanding reads reach
       ``REPLAY_DEPTH`` and never exceed it.
     - ``replay`` (twelve quads of one warp on one held line; and 48 misses
       on bank 5 for the second form)
   * - Request with no way passed without bound (C2)
     - At a fixed L2 latency, swept from 10 to 40 cycles, warp 1 streams quads
       whose pixels all miss in bank 0 set 0, each at a new tag, for 2,000
       cycles. After warp 1's first two quads, warp 0 sends one quad with a
       pixel at another new tag of bank 0 set 0. Warp 0's quad returns the
       right texels and leaves while warp 1 continues. Without the hold of
       C2 it could wait until the stream stops.
     - ``misses`` (a 30-quad stream at L2 latencies of 10 and 40; it checks
       that the quad returns); ``replay``, last phase (nine warps miss into
       bank 0 set 0 at L2 latencies of 10 and 40, and every quad returns
       within 18 + 14 x (latency + 20) cycles, 438 and 858)
   * - Wake of an entry with no way (D1)
     - With R held, quads Q1 to Q4 each have one pixel at lines A, B, C and D
       of bank 0 set 3 (the other pixels hit), then Q5 has one at line E of
       that set. A to D are returned with interleaved beats, and nothing else
       for that set. Five ARs are issued, E's after one of A to D has returned
       and its requests have completed, and all five quads leave in order with
       the right texels.
     - ``misses`` (five lines of bank 0 set 3 with the reads held: four ARs
       while held, five in all, counters checked)
   * - Way held until the replay (D2)
     - As the case above, and each of A to E is fetched exactly once (five AR
       transfers, FILLS = 5), so no quad waits for a second fetch of its line.
     - ``misses`` (the same case: exactly five ARs and five fills)
   * - Same-cycle wake
     - Q1 with line L of bank 0 misses. Its first beat is returned and the
       second held. Q2 with line L follows, and the second beat is released k
       cycles after Q2 is accepted, for k from -8 to +8. For every k there is
       one AR for L and Q2 returns L's texels. A design without the same-cycle
       wake fails at the k that puts Q2 in T1 while the last beat is at T0.
     - ``replay`` (a request parking in the cycles around its last beat)
   * - Invalidate with a fill outstanding
     - Q1 with line X misses and R is held. CONTROL.INVALIDATE is written, X
       is changed in the L2 memory, and the B response is awaited. Q2 with
       line X follows, and then Q1's read returns the old data. A second AR
       for X is issued, Q1 and Q2 both return the new data, and DROPPED does
       not change.
     - ``invalidate`` (requests parked on a discarded way)
   * - Error on the first beat only
     - Line X returns SLVERR and then OKAY. Every hit on X returns
       ``quad_out_error[p]`` = 1 until X is invalidated or evicted. A line Y
       that reuses X's way returns 0, and FILL_ERRORS counts one beat.
     - ``errors`` (the way's reuse is checked with a line whose two beats
       both fail)
   * - Core reset with reads outstanding
     - Q1 misses and its read is held. ``rst_n`` is asserted for 10 cycles,
       and the L2 model drops the read. Line X is then requested again. Q1
       never appears at ``quad_out``, one new AR for X is issued with the
       right texels returned, and no beat of the dropped read arrives.
     - in part by ``resets`` (a core reset in traffic with reads outstanding,
       after which four lines are fetched anew). The line of a dropped read
       is not requested again on purpose.
   * - Older-slot vector on slot reuse
     - Warp 4 holds A, a hit, and the younger B, a miss whose R is held. A
       leaves, C of warp 4 takes A's slot, and then B's fill returns. B and
       then C leave, in order, and nothing hangs.
     - ``order`` (slot reuse)
