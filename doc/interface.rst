erne-tl1 interface
==================

erne-tl1 takes quads of four pixel requests from the address unit and returns
their texels to the filter unit. It reads lines from the L2 over one AXI4 read
port, is configured over AXI4-Lite, and carries the shader core's load-store
return bus across the die. This document gives what is seen at those ports and
registers, and the outcome wherever requests meet on one address or resource,
fully enough to write a testbench from. The internal design is in the erne-tl1
specification.

Every channel is a valid/ready link in the AXI sense. A transfer happens at a
rising clock edge where valid and ready are both high. Once the sender raises
valid it holds valid and the payload until the transfer. The block's ready
outputs never depend on the valid input of the same cycle.

Top-level ports
---------------

The budget is the external delay of the port in ``func``. Scan ports are timed
in ``shift`` only. Resets are asserted asynchronously and released through the
block's own synchronizers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Budget (ps)
   * - ``clk``
     - 1
     - in
     -
     - south
     -
   * - ``rst_n``
     - 1
     - in
     - ``clk`` (asynchronous)
     - south
     -
   * - ``lite_clk``
     - 1
     - in
     -
     - north
     -
   * - ``lite_rst_n``
     - 1
     - in
     - ``lite_clk`` (asynchronous)
     - north
     -
   * - ``quad_in_valid``
     - 1
     - in
     - ``clk``
     - south
     - 400
   * - ``quad_in_ready``
     - 1
     - out
     - ``clk``
     - south
     - 400
   * - ``quad_in_warp``
     - 5
     - in
     - ``clk``
     - south
     - 400
   * - ``quad_in_line``
     - 136
     - in
     - ``clk``
     - south
     - 400
   * - ``quad_in_offset``
     - 64
     - in
     - ``clk``
     - south
     - 400
   * - ``quad_out_valid``
     - 1
     - out
     - ``clk``
     - south
     - 400
   * - ``quad_out_ready``
     - 1
     - in
     - ``clk``
     - south
     - 400
   * - ``quad_out_warp``
     - 5
     - out
     - ``clk``
     - south
     - 400
   * - ``quad_out_texel``
     - 512
     - out
     - ``clk``
     - south
     - 400
   * - ``quad_out_error``
     - 4
     - out
     - ``clk``
     - south
     - 400
   * - ``m_axi_arvalid``
     - 1
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arready``
     - 1
     - in
     - ``clk``
     - north
     - 550
   * - ``m_axi_araddr``
     - 40
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arid``
     - 9
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arlen``
     - 8
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arsize``
     - 3
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arburst``
     - 2
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arcache``
     - 4
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_arprot``
     - 3
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_rvalid``
     - 1
     - in
     - ``clk``
     - north
     - 550
   * - ``m_axi_rready``
     - 1
     - out
     - ``clk``
     - north
     - 550
   * - ``m_axi_rdata``
     - 256
     - in
     - ``clk``
     - north
     - 550
   * - ``m_axi_rid``
     - 9
     - in
     - ``clk``
     - north
     - 550
   * - ``m_axi_rresp``
     - 2
     - in
     - ``clk``
     - north
     - 550
   * - ``m_axi_rlast``
     - 1
     - in
     - ``clk``
     - north
     - 550
   * - ``s_axil_awvalid``
     - 1
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_awready``
     - 1
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_awprot``
     - 3
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_wvalid``
     - 1
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_wready``
     - 1
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_wdata``
     - 32
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_bvalid``
     - 1
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_bready``
     - 1
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_bresp``
     - 2
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_arvalid``
     - 1
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_arready``
     - 1
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_araddr``
     - 12
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_arprot``
     - 3
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_rvalid``
     - 1
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_rready``
     - 1
     - in
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_rdata``
     - 32
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``s_axil_rresp``
     - 2
     - out
     - ``lite_clk``
     - north
     - 900
   * - ``ldst_in``
     - 288
     - in
     - ``clk``
     - west
     - 500
   * - ``ldst_out``
     - 288
     - out
     - ``clk``
     - east
     - 500
   * - ``scan_en``
     - 1
     - in
     - both (0 in ``func``)
     - south
     - shift only
   * - ``scan_in``
     - 37
     - in
     - per chain
     - south
     - shift only
   * - ``scan_out``
     - 37
     - out
     - per chain
     - south
     - shift only

Port drivers are modelled as ``BUFx2_ASAP7_75t_R`` and loads as 5 fF. The
ready inputs ``quad_out_ready``, ``m_axi_arready``, ``s_axil_bready`` and
``s_axil_rready`` drive their output register's load enable directly, so they
must arrive within the inside budget (570 ps, 420 ps and 1,070 ps). Behind
every ready output (``quad_in_ready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``) sits a port register and a two-entry skid queue. The ready
is a registered flag, high while the queue and the port register will hold at
most one transfer after the current cycle, counting the transfer made in it.
It does not depend on the same cycle's valid at the pin. When it falls, two
more transfers can still arrive, and the two entries hold them, so none is
lost. A stream of transfers that each hold the head for k cycles is accepted
at one every k cycles. The valid inputs behind these readies
(``quad_in_valid``, ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``)
reach the ready register through one gate, within the same inside budget.

Scan chains 0 to 31 belong to the banks (chain c of bank b is index 4b + c),
32 to 35 to the top's ``clk`` logic and 36 to its ``lite_clk`` logic.

Bit packing
-----------

Pixel p is 0 to 3 and texel t is 0 to 3.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - pixel p's line
     - ``quad_in_line[34p+33:34p]``
     - byte address / 64, with bank = [2:0], set = [6:3] and tag = [33:7]
   * - texel t of pixel p
     - ``quad_in_offset[16p+4t+3:16p+4t]``
     - index 0 to 15 in the 4x4 tile, row major (row = [3:2], column = [1:0]),
       naming bytes 4 x offset to 4 x offset + 3 of the line
   * - texel t of pixel p
     - ``quad_out_texel[128p+32t+31:128p+32t]``
     - the 32-bit texel named by the same offset
   * - pixel p's error
     - ``quad_out_error[p]``
     - the line was filled with a non-OKAY response, and the pixel's texel
       data are then undefined
   * - warp
     - ``quad_in_warp``, ``quad_out_warp``
     - the quad's warp, returned unchanged

Offsets within one pixel may repeat and may name either half of the line. Two
pixels of a quad may name the same line.

AXI4 read port
--------------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``araddr``
     - {line, 6'b0}
   * - ``arid``
     - {bank[2:0], set[3:0], way[1:0]}
   * - ``arlen``
     - 1 (two beats)
   * - ``arsize``
     - 5 (32 bytes)
   * - ``arburst``
     - 2'b01 (INCR)
   * - ``arcache``
     - 4'b0011
   * - ``arprot``
     - 3'b000

Beat 0 (``rlast`` = 0) carries bytes 0 to 31 of the line, that is texels 0 to 7
with texel k at ``rdata[32k+31:32k]``. Beat 1 (``rlast`` = 1) carries bytes 32
to 63, texels 8 to 15 at ``rdata[32(k-8)+31:32(k-8)]``. Any ``rresp`` other
than OKAY (2'b00) is an error. Beats of different IDs may interleave in any
order, and the two beats of one ID arrive in order. ``m_axi_rready`` is high
whenever the core domain is out of reset, so a fill is never refused.

At most one read is outstanding per ID, because the ID names a way and a way
with a read outstanding is never chosen again until that read's last beat. An
interconnect port attached to ``m_axi_*`` must share ``rst_n``.

AXI4-Lite registers
-------------------

Addresses are 12 bits and data 32 bits. The register block decodes address
bits [11:2] as the word and ignores bits [1:0], so every byte address within a
word reaches that word. ``awprot``, ``arprot`` and ``wstrb[3:1]`` are ignored.
Responses are OKAY (2'b00) or SLVERR (2'b10). Reads and writes of an unmapped
word give SLVERR, with read data 0. Writes to a read-only register are ignored
and get OKAY.

* A write is made once both its address and its data have arrived, in either
  order, and the previous write's B response has been taken. While an
  invalidate is in progress, further writes wait. Reads are served meanwhile,
  and also while a write waits for its response.
* A write to CONTROL takes effect only if ``wstrb[0]`` is set, and is
  otherwise ignored with OKAY. The rule covers both fields. A write that sets
  both ENABLE and INVALIDATE applies both, and its B response, OKAY, comes
  once the invalidate is complete.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - IDENT
     - RO
     - 0x544C0100
     - constant
   * - 0x004
     - PARAMS
     - RO
     - 0x20080418
     - [31:24] slots (32), [23:16] banks (8), [15:8] ways (4), [7:0]
       ``REPLAY_DEPTH`` (24, which gives the reset value shown)
   * - 0x008
     - CONTROL
     - RW
     - 0x00000001
     - [0] ENABLE, [1] INVALIDATE (write 1 to start an invalidate-all, reads 0)
   * - 0x00C
     - STATUS
     - RO
     - 0x00000001
     - [0] IDLE, [1] INVALIDATING, [15:8] OUTSTANDING
   * - 0x010
     - QUADS
     - RO
     - 0
     - quads accepted at ``quad_in``
   * - 0x014
     - HITS
     - RO
     - 0
     - pixel requests whose first tag lookup hit a valid way
   * - 0x018
     - MISSES
     - RO
     - 0
     - pixel requests whose first tag lookup did not hit (new miss, merged on a
       pending way, or parked with no way)
   * - 0x01C
     - FILLS
     - RO
     - 0
     - R beats received with ``rlast`` = 1
   * - 0x020
     - FILL_ERRORS
     - RO
     - 0
     - R beats received with ``rresp`` other than OKAY
   * - 0x024
     - DROPPED
     - RO
     - 0
     - fill beats dropped by a bank (way neither pending nor discarded)
   * - 0x028
     - STALLS
     - RO
     - 0
     - cycles with ``quad_in_valid`` high and ``quad_in_ready`` low, from the
       cycle in which the quad port opens after the core reset

Unused bits read 0. Words above 0x028 (offsets 0x02C to 0xFFC) are unmapped.

* IDLE is 1 when no quad is held in the quad input queue, the scoreboard or
  the output queue, no request is in any bank, no way is pending or discarded,
  and OUTSTANDING is 0. While INVALIDATING is 1, IDLE may read 0 even with no
  other work, because a bank is not idle while it holds the invalidate.
* INVALIDATING rises in the cycle after a CONTROL write with INVALIDATE set
  is taken, and falls when the core acknowledges the invalidate, in the cycle
  in which that write's B response is raised.
* OUTSTANDING is the number of AR transfers minus the number of R beats
  received with ``rlast`` = 1, modulo 256.
* Setting INVALIDATE starts an invalidate-all. The write's B response is sent
  only after every bank has applied it, and each bank applies it once.
* With IDLE at 1 and the previous B response taken, ``s_axil_bvalid`` of a
  write that sets INVALIDATE is first high in the seventh ``lite_clk`` cycle
  after the cycle of the later of its AW and W transfers. Fill beats that
  reach a bank meanwhile go ahead of the invalidate and can only make it later.
* ENABLE = 0 stops the crossbar from taking new quads. Once the B response of
  the write that clears it has been received, at most two more quads are
  accepted at ``quad_in`` (they fill the input skid queue, then
  ``quad_in_ready`` stays low), and those two wait until ENABLE is set again.
  ENABLE holds back only quads that have no slot yet, so a quad that already
  has one finishes sending and completes.

The counters are 32 bits, wrap, count in the core domain and clear only with
the core reset. Each is taken from a register near the event, so it shows the
event some clk cycles late:

.. list-table::
   :header-rows: 1

   * - Counters
     - Taken from
     - Shown
   * - QUADS, STALLS
     - the quad port register, which samples ``quad_in_valid`` and the
       ``quad_in_ready`` that the sender saw in every cycle
     - two clk cycles after the cycle counted
   * - FILLS, FILL_ERRORS
     - the R register, which takes a beat only if ``m_axi_rready`` was high
       in the cycle of the beat
     - two clk cycles after the transfer
   * - OUTSTANDING
     - the AR handshake and the R register
     - two clk cycles after each transfer
   * - HITS, MISSES, DROPPED
     - the banks' event pulses, adding the number of banks (0 to 8) with the
       event in one cycle
     - three clk cycles after the request's or the beat's tag lookup in the
       bank
   * - IDLE
     - the banks' idle flags, registered in the bank and again at the top,
       with the scoreboard, the quad input queue and OUTSTANDING
     - three clk cycles after a change of state in a bank, and one clk cycle
       after a change in the scoreboard, the input queue or OUTSTANDING

A read returns the values of the cycle in which the register block takes it,
some time between its address transfer and its data transfer, so the
testbench compares the counters exactly only at idle. At idle, HITS + MISSES
is four times QUADS, and without stray beats FILLS equals the number of AR
transfers since the core reset.

Ordering and results
--------------------

* Within one warp, quads leave ``quad_out`` in the order in which they were
  accepted at ``quad_in``. Quads of different warps may leave in any order.
* Each pixel returns its four texels from one fill of its line, and
  ``quad_out_error[p]`` is set exactly when that fill had a non-OKAY beat.
* A quad whose four pixels are on four different banks and all hit, with no
  other work in the block and ``quad_out_ready`` high, shows
  ``quad_out_valid`` 12 cycles after its acceptance, counting the accepting
  cycle as 0. The limit of 16 cycles applies to this uncontended case. A quad
  with two or more pixels on one bank takes longer, up to 18 cycles with all
  four on one bank, as the specification's hit-latency section gives.
* With every pixel on a different bank and all hits, one quad is accepted and
  one leaves every cycle.
* ``ldst_out`` in cycle n equals ``ldst_in`` in cycle n - 2, with no reset and
  no enable, whenever ``scan_en`` is 0.

Bank partition
--------------

The eight instances ``u_bank0`` to ``u_bank7`` of ``tl1_bank`` are identical.
Every bank output comes from a register inside the bank and every input is
registered on entry, so each crossing between the top and a bank costs one
cycle of wire.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Rule
   * - ``clk``
     - 1
     - in
     - partition clock pin, centre of the interface edge
   * - ``rst_n``
     - 1
     - in
     - the top's synchronous core reset, registered once inside. The input
       registers have no reset, so a transfer in the first cycle after
       ``rst_n`` rises is kept
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - four chains, stitched in the flow
   * - ``req_valid``
     - 1
     - in
     - one request, sent only with a credit
   * - ``req_line``
     - 31
     - in
     - {tag, set}
   * - ``req_offset``
     - 16
     - in
     - the pixel's four texel offsets
   * - ``req_slot``, ``req_pixel``
     - 5, 2
     - in
     - return-buffer entry of the result
   * - ``req_credit``
     - 1
     - out
     - one-cycle pulse for each entry that leaves the request queue, one
       cycle after T0 takes it
   * - ``done_valid``
     - 1
     - out
     - one-cycle pulse as the texel set is written to the return buffer
   * - ``done_slot``, ``done_pixel``, ``done_error``
     - 5, 2, 1
     - out
     - entry written and the way's error bit
   * - ``rb_read_valid``
     - 1
     - in
     - read of one return-buffer entry
   * - ``rb_read_slot``, ``rb_read_pixel``
     - 5, 2
     - in
     - entry to read
   * - ``rb_read_data``
     - 128
     - out
     - at the bank port 3 cycles after ``rb_read_valid``
   * - ``miss_valid``
     - 1
     - out
     - one-cycle pulse, sent only with a miss credit. Of the misses not yet
       sent, that of the lowest-numbered replay entry goes first
   * - ``miss_line``, ``miss_way``
     - 31, 2
     - out
     - {tag, set} and the way that will hold the line
   * - ``miss_credit``
     - 1
     - in
     - one-cycle pulse in the cycle after the top takes an entry out of the
       bank's miss queue
   * - ``fill_valid``
     - 1
     - in
     - one beat for this bank, decoded from ``rid[8:6]``
   * - ``fill_last``, ``fill_error``
     - 1, 1
     - in
     - ``rlast``, and ``rresp`` other than OKAY
   * - ``fill_set``, ``fill_way``
     - 4, 2
     - in
     - ``rid[5:2]`` and ``rid[1:0]``
   * - ``fill_data``
     - 256
     - in
     - ``rdata``, broadcast to all banks
   * - ``invalidate``
     - 1
     - in
     - one-cycle pulse, applied in pipe order
   * - ``invalidate_done``
     - 1
     - out
     - one-cycle pulse one cycle after the invalidate's T1 update
   * - ``idle``
     - 1
     - out
     - registered, 1 at reset. 1 when no request is in the input register,
       request queue, T1, data stage or replay queue, no invalidate waits, no
       fill beat is in the input register, and no way is pending or discarded
   * - ``hit_event``, ``miss_event``
     - 1, 1
     - out
     - one-cycle pulse one cycle after a new request's first tag lookup in T1
       (replays are not counted)
   * - ``drop_event``
     - 1
     - out
     - one-cycle pulse one cycle after a dropped fill beat's T1

Cycle rules:

* T0 takes one operation a cycle, in this order: a fill beat, an invalidate,
  a woken replay (the lowest-numbered entry first) and the head of the request
  queue. A new request also needs a free replay entry. An invalidate that
  arrives in the cycle of a fill beat waits behind it.
* The top holds ``REQ_QUEUE_DEPTH`` (8) credits per bank, reset to 8 with the
  core reset, and sends at most one request per bank per cycle.
* The bank holds ``MISS_CREDITS`` (2) credits, and the top keeps a two-entry
  miss queue per bank. Outstanding misses per bank never exceed
  ``REPLAY_DEPTH``.
* A fill beat is never refused. The beat with ``fill_last`` = 0 writes RAM A
  (texels 0 to 7) and the beat with ``fill_last`` = 1 writes RAM B (texels 8
  to 15).
* A return-buffer read may reach the bank the cycle after the entry's done
  notice. Return RAM 0 holds texels 0 and 1 of the set (bits 63:0) and RAM 1
  texels 2 and 3 (bits 127:64).

Where requests meet
-------------------

Each case below gives the outcome at the ports, or says that the order is free.
Where nothing else is said, every accepted quad leaves ``quad_out`` once, with
the texels and error bits given under Ordering and results.

Pixels of one quad
~~~~~~~~~~~~~~~~~~

Two pixels on one bank, different lines
   The crossbar sends them in two cycles, in pixel order, and
   ``quad_in_ready`` is low for the extra cycle. Each misses or hits on its
   own. The quad leaves once both are done and takes two read cycles at
   release. Its results are the same as if the pixels were on two banks.

Two pixels on one line
   Both requests reach the same bank in pixel order. If the line is valid both
   hit. Otherwise the first misses and sends one AR, the second finds the way
   pending and parks on it, and both are woken by the same fill. Exactly one AR
   is issued for the line. MISSES counts both.

Three or four pixels on one bank
   This is common, since one 4x4 tile is one line. The quad takes as many
   crossbar cycles as it has pixels on that bank (3 or 4), with
   ``quad_in_ready`` low for the extra cycles, and as many read cycles at
   release. Pixels on one line give one AR for that line. The quad uses one
   output-queue entry, which is filled pixel by pixel.

Requests and tag states
~~~~~~~~~~~~~~~~~~~~~~~

A request meeting a pending way
   A request whose tag matches a pending way parks without a new AR, whichever
   quad or warp it belongs to. It is woken by that way's last beat and returns
   the filled line, with the error bit of that fill.

A request meeting a discarded way
   A discarded way never matches. The request misses, and a new AR for the
   line is issued into another way, so two reads of one line can be
   outstanding under different IDs. If no way of the set qualifies (all
   pending, discarded or held), the request parks with no way as in the next
   case. It returns the line from the new read.

A set with every way pending or held
   Requests that find no way park without an AR. They look up again when a
   last beat of their set arrives, or when a request that held a way of their
   set replays, since either can free a way. While such a request waits, a
   new request of the same set waits at the head of the bank's request queue,
   and every later request of that bank waits behind it. Between invalidates
   at most one request that reached the bank after it is given a way of the
   set first, so it completes under a sustained stream of new misses to the
   set. The number of ARs for a line can exceed one, since a line can be
   evicted and fetched again. The order in which such requests obtain a way is
   otherwise free.

A hit on a way chosen as a victim
   A request that hit a valid way before a later miss chose it as a victim
   returns the old line. Every operation of the tag pipe uses the data RAMs in
   its own T1 cycle, so the hit's read comes before any beat of the new
   line.

Fills
~~~~~

A fill beat next to a read of the same RAM half
   Fill beats and requests pass T1 one at a time, and each uses the RAMs in its
   own T1 cycle, so no request is held back for a RAM write. A request for the
   line that passes T1 before the last beat finds the way pending and parks on
   it. One that passes after the last beat hits and reads the whole new line.
   Only latency depends on the order.

Two fills to one set
   They name different ways and write different RAM addresses. Their beats may
   interleave, and the order in which the two ways become valid and wake their
   requests is free.

Beats of different IDs interleaved
   Each beat is written where its ID and ``rlast`` point, so any interleaving
   gives the same results as back-to-back lines.

A stray beat
   A beat whose ID names a way that is neither pending nor discarded is
   dropped. It writes no tag, state or data. A stray last beat can make
   requests parked with no way in its set look up again, which changes only
   latency. DROPPED counts the beat, and FILL_ERRORS too if its ``rresp`` is
   not OKAY. A stray beat with ``rlast`` = 1 is also counted in FILLS and
   lowers OUTSTANDING by one, modulo 256, so OUTSTANDING no longer returns to 0
   and IDLE reads 0 until the next core reset. A beat whose ID names a pending
   way is taken as that way's fill.

An error beat
   A beat with ``rresp`` other than OKAY is written as usual, sets the way's
   error bit and is counted in FILL_ERRORS. The way still becomes valid at its
   last beat. Every later hit on it, parked requests included, returns its
   pixel with ``quad_out_error[p]`` set, until the way is invalidated or
   allocated to a new line, which clears the bit.

Invalidate
~~~~~~~~~~

The testbench changes the L2 memory image, then writes CONTROL with
INVALIDATE set and waits for the B response.

Against requests in flight
   Every quad accepted after the B response returns the changed contents. A
   quad accepted before it may return, pixel by pixel, either the old or the
   new contents. Requests are never lost, and INVALIDATING reads 1 until the B
   response.

Against pending fills
   A pending way becomes discarded. Its fill still arrives, is counted (FILLS,
   FILL_ERRORS) and is not dropped, but leaves the way invalid. The requests
   parked on it replay, miss and issue a new AR, so they return the changed
   contents. STATUS.OUTSTANDING includes both reads until their last beats.

Release and output
~~~~~~~~~~~~~~~~~~

Release against a return-buffer write
   A quad is released only after all four done notices, and its reads reach
   the banks at least one cycle after the writes. A slot is reused only after
   its quad has left ``quad_out``, so no write of a new quad can meet a read
   of the old one. The quad always returns the texels written for it.

Release against output-queue back-pressure
   Each quad takes one output-queue entry (one credit), whatever its read
   count, and the entry is returned when the quad moves into the output
   register. While ``quad_out_ready`` is low, ``quad_out_valid`` and the
   payload hold, the 8 entries fill behind the output register and releases
   stop, so at most 9 quads wait between release and the port. Release takes the
   oldest done quad whose older warp-mates have left and waits for it, so a
   quad with several reads is never passed and never starves. No quad is lost
   or reordered within its warp.

An allocation in the cycle of a release of the same warp
   The new quad does not wait for the quad being released. Both leave in
   acceptance order, and nothing deadlocks.

Back-pressure on AR
   While ``m_axi_arready`` is low, ``m_axi_arvalid`` and the AR fields hold.
   Misses wait in the per-bank miss queues, and hits keep flowing, except
   behind a request held at the head of its bank's queue (see A set with every
   way pending or held), which waits until reads of its set go out and return.
   A full replay queue holds the head of its bank's queue in the same way,
   until a fill lets a parked request retire. Once such a bank's request queue
   is full the crossbar stops too. The order of ARs from different banks is
   free.

Resets
~~~~~~

Each reset is held asserted for at least four cycles of its own clock.

Core reset alone, with traffic
   From the assertion of ``rst_n``, ``quad_in_ready``, ``quad_out_valid``,
   ``m_axi_arvalid`` and ``m_axi_rready`` are low, so no transfer completes on
   those ports. Every quad in flight is dropped and never returned, and every
   outstanding read is abandoned. The L2 model drops its outstanding reads,
   and the address and filter units share the reset. All ways become invalid
   and the counters read 0. From the third ``clk`` cycle of the reset until
   traffic resumes, STATUS reads OUTSTANDING = 0, and IDLE = 1 unless
   INVALIDATING is 1. The AXI4-Lite port keeps working and CONTROL keeps its
   value. An invalidate in progress is restarted after the reset and its B
   response is sent once it completes.
   ``ldst_out`` keeps following ``ldst_in``.

Register reset alone, with traffic
   From the assertion of ``lite_rst_n``, the AXI4-Lite valid and ready outputs
   are low and any transaction in progress is dropped without a response.
   The AXI4-Lite master shares the reset. CONTROL returns to 0x00000001, so a
   crossbar stopped by ENABLE = 0 starts taking quads again. The core keeps
   running and no quad is lost. An invalidate whose B response had not been
   sent may or may not have been applied. Counters are not cleared.

First access after each reset
   The ports open 3 to 4 cycles of their clock after the reset is released.
   After a core reset, a quad offered in the first cycle with
   ``quad_in_ready`` high is accepted, misses on every pixel, issues its ARs
   and completes normally, and QUADS reads 1. After a register reset, the
   first AXI4-Lite read or write offered when its ready first rises completes
   normally, and CONTROL reads 0x00000001.
