erne-tl1 design review
======================

Before design work the plan of erne-tl1 was checked by working concrete cases
through it: the replay and release hazards, resets, area and wire counts
against the floorplan, and the power and timing budgets. Each row below is a
case that failed, with its severity and the fix now in the specification and
the interface document, or the reason for making none. R1 to R13 came from the
first pass and R14 to R18 from a second pass over the corrected plan. R19 came
from working the bank's replay rules cycle by cycle as its RTL was written, and
the protocol models confirmed it and added its second case. R20 came from the
protocol models, and its fix is in the RTL. R21 to R28 came from reading that
fix, the hold of new requests at T0, for failing cases, and the hold model was
written to check them. R21 and R22 are costs of the fix that we accept, and
the others found no fault, for the reason given. R29 to R38 came from working
cases through the revised clock plan, scan order and partition port budgets
of release 1.1, with only the requirements and the revised sections of the
specification to go on. R39 to R43 came from a second pass over the clock
plan once both trees had moved to SLVT buffers, with the trial layouts'
clock reports beside it. The trial runs named in them are in the run record
of release 1.1. R44 to R57 came from working cases through the 1.1 GHz
grade of release 1.2 (both grades at SS and FF, scan shift, the ``clk`` and
``lite_clk`` pair, the partition placements, the drop at 1.1 GHz and the
spare cells), with the requirements, the revised sections of the
specification, the limits, configurations and constraints to go on; their
runs are in the run record of release 1.2. R58 to R68 came from working
cases through the designed clock distribution of release 1.3 (both grades
at SS and FF, scan shift, the ``clk`` and ``lite_clk`` pair, each copy's pin
against its registers, the spare flops, the trunk's rule in the channels and
the drop at its buffers), with the requirements, the revised Clock tree
section and a trial layout to go on; their runs are in the run record of
release 1.3. R69 to R71 came from reading the clock check against its goal
and the top's longest paths, placement and power on release 1.3.2's layout;
their runs are in the run record of release 1.3.3.

Runs are the testbench's ``+test=`` runs. Floorplan and power rows name the
flow stage or check that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Quad A has two pixels on bank 2. ``quad_in_ready`` for the next cycle
       was set before A reached any logic, so quad B is accepted too. The
       input register cannot hold A's second pixel and B, one is lost, its
       slot never completes, and the warp stalls once all 32 slots are held.
       The AXI4-Lite aw, w and ar readies fail the same way.
     - high
     - A two-entry skid queue behind every ready that the block drives, with
       ready registered from the fill level and the cycle's transfer.
     - ``conflicts``, ``registers``
   * - R2
     - ``m_axi_arready`` falls in the cycle a miss is offered and the block
       sees it a cycle late. Either the miss is never sent and its way stays
       pending, or it goes out twice under one ID. ``quad_out_ready``,
       ``s_axil_bready`` and ``s_axil_rready`` fail alike.
     - high
     - These ready inputs drive their output register's load enable directly,
       a written exception to registering every input (570, 420 and 1,070 ps).
     - ``backpressure``, ``registers``
   * - R3
     - ``quad_out_ready`` is low for four cycles while quads released in the
       five cycles before reach the output register, and one is overwritten.
       If release stalls instead, the freed slot is reallocated and the new
       quad overwrites {slot, pixel} in the return buffer before the held read.
     - high
     - An output queue between release and the port, with release taking a
       credit. A slot is freed only when its quad leaves ``quad_out``.
     - ``backpressure``
   * - R4
     - Both beats of a line return SLVERR. The way turns valid and later hits
       return undefined texels with no error. A beat whose ID names a valid way
       of another line overwrites that line silently.
     - high
     - An error bit per way, set by a non-OKAY beat and returned as the
       pixel's ``quad_out_error`` on every hit until refill or invalidate.
       Beats for a way that is neither pending nor discarded are dropped and
       counted.
     - ``errors``
   * - R5
     - Line X misses into way w, software updates X and invalidates, and the
       old fill then marks w valid, so a request issued after the invalidate
       hits old data. If that fill is dropped instead, the parked request
       never wakes.
     - high
     - A discarded tag state. Invalidate turns pending ways into discarded,
       and their fill wakes the parked requests, which miss again, and leaves
       the way invalid. Added to the message model.
     - ``invalidate``
   * - R6
     - ``rst_n`` falls mid-cycle. The synchronously reset ``quad_in_ready``
       and ``m_axi_arvalid`` stay high to the next edge, so a quad is accepted
       and an AR issued by a port in reset. ``lite_rst_n`` likewise.
     - medium
     - Every port's valid and ready outputs are ANDed with the domain's
       asynchronously asserted synchronizer output.
     - ``resets``
   * - R7
     - The tag states sit behind a clock gate enabled by their write enable,
       so a reset in mid-traffic leaves a way pending while its miss is
       dropped. A later request for that line parks without a miss and never
       wakes.
     - high
     - The domain's reset is ORed into every clock-gate enable.
     - ``resets``, four-state simulation after reset
   * - R8
     - Request R reads way 1 as pending in T1 while the line's last beat wins
       T0 and matches the replay queue. R's entry is written after the match,
       no other fill for the way will come, and R's warp stalls.
     - high
     - Fill beats pass the tag pipe like requests, and a request that parks
       on the way being woken in that cycle enters the queue already woken.
       The case is in the cycle model.
     - ``replay``
   * - R9
     - Warp 4 holds A in slot 3 and the younger B in slot 9, so B's order
       vector names slot 3. B misses, A leaves, and slot 3 goes to C of warp 4,
       whose vector names B. B tests the live held bits, sees slot 3 held by
       C and waits, and C waits for B.
     - high
     - When slot i is released, bit i is cleared in every vector, and a slot
       releases when its vector is empty.
     - ``order``
   * - R10
     - With 8 warps in round robin and one quad in eight missing, each missing
       quad holds its warp's later hits for up to 50 cycles, about 35 slots in
       all against 32, so ``quad_in_ready`` falls and the rate drops below one
       quad a cycle.
     - medium
     - The slot budget counts that hold. One quad a cycle is promised for at
       least 16 warps in round robin (about 25 slots), and the sustained run
       uses 32 warps.
     - ``workload``
   * - R11
     - The spine's worst cut carried about 1,500 east-west wires on M2, M4 and
       M6 (36.5 M4 and M6 tracks per um), needing about 70 um where 40 were
       planned, and the listed widths summed to 502 x 262 um against a
       500 x 255 um die.
     - high
     - The fill broadcast and miss requests move to a north strip and cross
       the north partitions on M7, leaving about 1,100 wires in the spine. The
       spine is sized from a per-layer track count at its worst cut, and die
       and partition sizes follow from measured areas at freeze.
     - top floorplan script, channel and strip check
   * - R12
     - The RAM Liberty already gives about 2.8 mW per 64x256 and 5.5 mW per
       128x64 from clock-pin energy and leakage, and ``macro_mw`` is added on
       top, so both IR checks judge about 1.7 times the partition's power.
     - medium
     - Sign-off reads run-time copies of the RAM Liberty with internal power
       and leakage removed, so ``macro_mw`` carries 5 and 2 mW alone.
     - signoff ir, ``power/instances.tsv``
   * - R13
     - A locked ceiling of 46,000 cells lets a partition pass the size check
       at up to 69,000 cells, three times its 23,000 estimate.
     - medium
     - No change. Synthesis settings alone move the count by half, so the
       ceiling guards only against a runaway netlist. ``REPLAY_DEPTH`` is set
       from counted cells against the 202,000 estimate, and the runs record
       each level's count.
     - synthesis cell count in the runs table
   * - R14
     - Under back-pressure credits return one at a time. A quad with two
       pixels on one bank needs two output credits, so each returning credit
       goes to a younger spread quad that needs one, and the older quad and
       its warp can starve.
     - high
     - One output-queue entry per quad whatever its read count. Release picks
       the oldest done slot with an empty vector without looking at credits,
       and holds all releases until that slot can go.
     - ``backpressure``
   * - R15
     - The second synchronizer stage, asserted asynchronously, was both the
       synchronous reset and an input to the clock-gate enables. A reset
       arriving near a clock edge can meet the setup time of some registers
       and not others, resetting only part of the configuration, or change a
       gate enable at the edge and clip a gated clock.
     - high
     - A third synchronizer stage without asynchronous clear drives every
       register reset and gate enable. The asynchronous output only closes the
       ports, which stay closed until the timed reset has also released.
     - ``resets``, setup and hold of the reset nets in sign-off timing
   * - R16
     - Release, credits and return-buffer reads were defined for at most two
       pixels on a bank, while three or four are common, since a 4x4 tile is
       one line. Such a quad had no defined read sequence or credit count.
     - high
     - Read cycles are the largest number of the quad's pixels on one bank (1
       to 4), the next release waits for them, and the quad's single
       output-queue entry is written pixel by pixel.
     - ``conflicts``
   * - R17
     - Quad A of warp 2 has been released and waits in the output queue when
       B of warp 2 is allocated. B's vector captures A, whose release has
       already happened, so the bit is never cleared. B never releases, and
       the warp deadlocks once slots are reused.
     - high
     - A new slot captures only the older slots of its warp that are not yet
       released, and leaves out the slot being released in the same cycle.
     - ``order``, ``backpressure``
   * - R18
     - With the miss requests counted, the north strip's cut beside the miss
       arbiter carries about 410 east-west wires, 94% of the 438 M4 and M6
       tracks of a 12 um strip, with nothing left for the cells and vias.
     - medium
     - The strip is sized from its worst cut with the miss requests included,
       about 16 to 17 um, before the outline is fixed.
     - top floorplan script, channel and strip check
   * - R19
     - A set's four ways are held by entries that their fills have woken, and
       request R parks in that set with no way. If R is woken only by a last
       beat of its set, it replays while the ways are still held and parks
       again. The woken entries then hit and free their ways, no fill for the
       set is outstanding, and R's warp stalls. If instead a woken entry stops
       holding its way, the way counts as free after its last beat, R is woken,
       replays first and evicts it, and the line is fetched twice.
     - high
     - Every parked entry with a way, woken or not, holds it until its replay
       takes T0, so it is never chosen as a victim before then. A last beat
       wakes the entries of its set parked with no way, and so does a replay
       that held a way of the set as it passes T1, since the way it held may
       now be free. A request that parks with no way in the cycle of that
       beat enters the queue already woken.
     - ``misses`` (every way of a set pending or held, and five lines of one
       set with the reads held), cycle model with a narrower wake
       (specification, Model checking).
   * - R20
     - A request parked with no way can be overtaken without bound. When a way
       of its set frees, it is woken at the end of that cycle, but a new
       request granted T0 in the same cycle reaches T1 first and takes the
       way. The woken request finds every way pending or held and parks again,
       as often as other requests keep missing into the set, and its warp
       stops at ``quad_out`` while other warps pass. This needs at least
       ways + 2 replay entries and ways + 2 lines in one set, which the bank
       has (4 ways, ``REPLAY_DEPTH`` 24).
     - high
     - Fixed in the RTL. A new request waits at T0 while an entry of its set
       is parked with no way (a 16-bit vector formed from the replay entries)
       or replays with no way in T1. Between invalidates such a
       request is then passed at most once, by the new request granted in the
       cycle of its park. In the reduced model the hold bounds the parks of a
       request to three.
     - model variant with four replay entries; hold model (the hold as
       built, with invalidates and error responses); assertion
       ``no_way_passed`` in the four-state runs; ``misses`` streams misses into
       one set behind the request and checks that it returns; the last phase
       of ``replay`` sends nine warps missing into one set and holds every quad
       to a latency bound (it fails without the hold)
   * - R21
     - A request held at T0 is the head of the bank's request queue, so every
       later request of the bank waits behind it, hits in other sets
       included. Once the queue's 8 entries are full the crossbar has no
       credit for the bank, and the next quad with a pixel on that bank stops
       at the crossbar with every quad behind it. The wait lasts until every
       entry of the set with no way has a way, at least one L2 round trip.
     - medium
     - No change. Letting later requests pass the head would need a request
       queue that reorders. The held request waits only for the entries of
       its set with no way, which need fills and replays but never a new
       request, a credit or a free entry, so the wait ends. A set has such
       entries only while all its ways are pending or held.
     - ``replay`` (a request of a crowded set waits at the head while an
       entry has no way, and a later hit of the bank behind it must return);
       hold model with three entries (every request completes, in one set)
   * - R22
     - With the hold, a request with no way can still be passed by requests
       already in the queue: the one new request granted in the cycle of its
       park, lower-numbered entries with no way that the same event wakes,
       and after an invalidate every entry of the set that held a way and
       misses again. It parks again each time.
     - medium
     - No change. No new request joins the set while it waits, so the
       requests that can pass it are the entries present at its park, and
       each takes a way of the set at most once between invalidates. The
       number of its parks is not bounded by a model.
     - hold model ("one new request at most joins a set while an entry waits
       with no way", "an entry with no way is passed twice between
       invalidates"); last phase of ``replay`` (latency bound)
   * - R23
     - An invalidate between the park of a request with no way and its
       replay. Pending ways turn discarded and valid ways invalid, while the
       entries stay as they are. A valid way that turned invalid stays held
       until its entry replays, and the request with no way can be woken by
       the fill of a discarded way and take that way before the entries
       parked on it replay and miss again.
     - low
     - No change. An invalidate changes no entry, so ``no_way_sets`` and the
       hold go on through it. The fill of a discarded way still wakes the
       entries of its set with no way, and the entries that lose their line
       miss again, each at most once for that invalidate.
     - hold model (invalidate in any cycle; "entry without a way has a wake
       coming", "parked entry waits on a way fetching its line", and no hit
       reads data of a read made before the last invalidate)
   * - R24
     - A non-OKAY response for a line on which requests are parked, while
       the set also has entries with no way.
     - low
     - No change. The hold, the wake and the park do not look at the
       response. The last beat makes the way valid with its error bit set and
       wakes the entries on the way and with no way in the set, and their
       hits retire with the error like any hit.
     - hold model (error on either beat, and every hit returns the OR of the
       error bits of the beats that filled its way); ``errors`` (error
       responses, with no entry parked with no way on purpose)
   * - R25
     - A set with two entries with no way. One event wakes both, the
       lower-numbered one replays first and takes the only free way, and the
       other parks again. Between the two replays neither may drop out of the
       hold.
     - low
     - No change. While one of them replays, the other is parked and keeps
       the set's bit of ``no_way_sets`` set, and the T1 flop covers the one
       in T1.
     - hold model (four entries and two ways, so two entries with no way
       beside two with a way)
   * - R26
     - A last beat for the set is at T0 in the cycle in which a request parks
       with no way in T1. The beat's wake match at T0 misses the parking
       request, and its bit of ``no_way_sets`` is seen at T0 only in the next
       cycle.
     - low
     - No change. T0 goes to the beat, so no new request is granted in that
       cycle, and the parking request enters the queue already woken
       (``park_woken``). In the next cycle the set's bit is set and the woken
       entry replays ahead of any new request.
     - hold model ("entry without a way has a wake coming"); ``replay``
       sweeps the same cycle for a request that parks on the beat's way, not
       with no way
   * - R27
     - A woken entry that held a way finds it taken when it replays, because
       the last beat of its discarded way also woke a lower-numbered entry
       with no way, which replayed first and took it. It parks with no way,
       but the T1 flop of the hold is 0 because its entry had a way when it
       was granted, so a new request of the set can be granted in that cycle.
     - low
     - No change. That request sees the ways the parking request saw and
       cannot take one in its own T1 (``no_way_passed``), so it is the one
       request that can join the set, as in the cycle of a first park.
     - hold model (assertion ``no_way_passed`` and "one new request at most
       joins a set while an entry waits with no way")
   * - R28
     - A core reset while entries of a set are parked with no way and the
       head of the request queue is held.
     - low
     - No change. The reset clears every entry's valid, parked and woken
       flags, the T1 flop of the hold and the request queue, so the hold
       clears with them, and the first request after the reset is granted
       like any other.
     - none for this case. ``resets`` resets in traffic with reads
       outstanding, but not with an entry parked with no way on purpose.
       Core reset is not in the hold model.
   * - R29
     - A clock gate's enable (the T1 register's, a replay entry's, on the
       one-cycle fill path) is timed against the gate's clock pin, which
       leads its registers by the gate and a leaf buffer, up to about 70 ps
       at SS once the tree stands, while placement timed it on ideal clocks.
     - high
     - No change to the structure. The flow reads the constraints again with
       the tree built and repairs setup on propagated clocks after the tree
       and to 60 ps on global routes. The gating checks of the tag and
       replay gates are the partition's worst setup paths, and they meet.
     - sign-off ``slack`` at SS in both modes; the flow's 06_route setup
       report
   * - R30
     - The top's port budgets (570, 420, 1,070 and 470 ps inside) leave out
       the 380 ps of clock insertion if the external delays count from the
       clock pin.
     - high
     - Stated in Timing budgets: every port delay counts from the mean clock
       arrival at the level's registers in each corner, as sign-off's port
       budgets do, and the chip delivers ``clk`` early by the insertion that
       the integration notes give.
     - sign-off ``sdc`` and ``clocks`` (port registers within 30 ps of the
       mean) and ``slack`` at both levels
   * - R31
     - One number for the partition's 15 ps minimum would be right at one
       corner only, since the insertion at FF is about 60% of that at SS.
     - medium
     - No change. The minimum counts from a reference register at the mean
       clock arrival, which the constraints set at every corner; stated in
       Timing budgets.
     - flat timing check, partition inputs of every copy at SS and FF in
       both modes
   * - R32
     - The 19.7 ps behind the 15 ps minimum was measured on the release 1.0
       trees, which this release rebuilds; a top register early in its
       spread feeding a late copy can arrive under 15 ps.
     - medium
     - The partition's timing view carries the hold its inputs need once
       the minimum is 15 ps, so the top's hold repair pads the top's side of
       every copy, and the flat check fails any copy below 15 ps.
     - flat timing check, partition inputs (earliest arrival of each copy)
   * - R33
     - If the top took the partition's insertion from the RAM clock pins
       (85 ps early), the partitions' registers would clock 85 ps after the
       top's.
     - medium
     - No change. The top's tree builder balances the partition pin against
       the registers behind it in the view; stated in Clock tree.
     - clock figures, flat: mean of the partitions' registers against the
       top's at SS and FF
   * - R34
     - RAM outputs launch 50 ps early at FF into registers right by the RAM
       pins, and would need hold buffers unless the RAMs' clock-to-output
       covers it.
     - medium
     - No change. The RAMs' clock-to-output is 218 ps in their only view
       (196 ps derated), which leaves over 100 ps of hold; stated in Clock
       tree.
     - sign-off ``slack`` at FF; hold buffers by the path they end on
       (``make hold-paths``)
   * - R35
     - The 20 ps skew bound is not met by the planned spreads (25 to 40 ps),
       and no step measures the trees against it.
     - medium
     - The bound is the tree builder's (``-max_skew``), which reports the
       skew it built; routing and repair add a little, so the planned
       spreads are wider. It was kept in the partition only (see Clock
       tree). The clock figures report measures every tree and the flat
       design at SS and FF on the final layouts.
     - the clock tree stage's log; ``make handoff`` clocks report
   * - R36
     - ``clk`` and ``lite_clk`` share no clock path, so derates act on their
       whole insertion, and a divider outside the block adds its own delay
       to ``lite_clk``.
     - medium
     - No change in this release. The pair is timed with both full
       insertions and no credit in every check, and the integration notes
       ask for the two edges to coincide at the pins; the divider's delay is
       the chip's to balance.
     - sign-off ``slack`` between the two clocks at SS and FF
   * - R37
     - A one-cycle pulse from the register block on ``lite_clk`` is seen by
       two ``clk`` edges.
     - low
     - No change. The register block gives the core domain levels (ENABLE,
       the configuration) and a four-phase handshake for INVALIDATE, whose
       INVALIDATING bit falls only when the core acknowledges.
     - ``invalidate`` and ``registers`` testbench runs
   * - R38
     - The partition pins are 156 to 321 um from the ``clk`` pin, not 60 to
       250, and the planned pin arrival plus partition insertion missed the
       top registers' arrival by 5 to 15 ps.
     - low
     - Distances and the table in Clock tree corrected; each partition pin
       is reached at the top registers' mean less the partition's mean
       register insertion.
     - the top's clock report (pin arrival and insertion of each copy)
   * - R39
     - With SLVT buffers the top's register insertion shrinks more than the
       arrival at the partition pins, which is mostly wire, so the
       partitions' registers come 9 to 21 ps after the top's mean at SS (8 to
       20 at FF), against about 5 ps in release 1.0. A top register early in its spread feeding
       a late copy's input would then arrive under the 15 ps minimum at FF,
       and scan inputs under their -10 ps.
     - high
     - No change. The flat check of the SLVT trial found the earliest
       functional input of any copy 28.7 ps over the 15 ps at FF and the
       earliest scan input 27.5 ps over the -10 ps, in both modes. With
       sign-off's parasitics the copies' registers came out -7.1 to +5.8 ps
       from the top's mean at SS; the flow's report, on its own extraction,
       read them later. The
       partition's view carries the hold its inputs need, so the top's
       hold repair pads them. Keeping the top's tree on LVT was tried and
       did not route (1,113 markers, see the run record).
     - flat timing check, partition inputs of every copy at FF in
       ``func``, ``shift`` and ``shift_enable``
   * - R40
     - The partition's 20 ps bound is not held around the RTL's RVT clock
       gates with SLVT buffers, which scale differently between corners.
       The trial's registers spread 29.6 ps at SS in the flow's report, so
       the planned 20 ps and a hold-buffer count near that of the LVT tree
       have no basis.
     - medium
     - No change to the tree. The spread measured with sign-off's
       parasitics (38.7 ps at SS) is still under release 1.0's 42 ps, and
       the trial needed 266 hold buffers in each copy against 333 with the
       LVT tree. Clock tree states the spread as planned and measured.
     - clock figures report (partition alone, SS and FF); ``make
       size-breakdown``
   * - R41
     - SLVT buffers leak about ten times as much as LVT and take 9 to 63%
       more internal energy a cycle, about 0.6 to 1.0 mW over both levels'
       trees, against 0.6 mW left under the 194.0 mW goal.
     - medium
     - Measured before adopting them: sign-off ``power`` of the SLVT trial
       read 18.752 mW a partition (18.759 with LVT) and 43.49 mW for the
       top's own cells (43.39), 193.5 mW in all. The partition's tree came
       out smaller (413 cells against 466), which offsets its dearer cells.
     - sign-off ``power`` and ``goals`` at both levels
   * - R42
     - The partition's sign-off settings give ``scan_*`` inputs a minimum of
       0 ps while the constraints take -10 ps, so sign-off would time scan
       hold 10 ps more leniently than the flow.
     - low
     - No change. The first value of ``input_ns`` is the largest minimum
       that the constraints may set, and sign-off times the committed
       constraints, which take -10 ps.
     - sign-off ``sdc`` and ``slack`` of ``tl1_bank``
   * - R43
     - The block's insertion at SS falls by about 45 ps and its ratio of FF
       to SS rises, so a chip tree balanced to release 1.0's figures would
       clock the block's registers early.
     - low
     - The integration notes take their clock figures from the release run
       of 1.1.
     - ``make handoff`` clocks report
   * - R44
     - The top's drop of 1.43% at 1.0 GHz scales to about 1.57% at 1.1 GHz,
       0.03 points inside its 1.6% share, and any power that the closure at
       0.909 ns adds (the 1.0 GHz goal allows +2%) would take it over.
     - high
     - Fixed at its cause: the worst point sat where the middle channel opens
       into the spine, between M5 pairs 5.4 um apart; each channel now takes
       a second M5 pair halfway between the regular ones (Power grid in the
       specification, run record Top static drop). The release run of 1.2
       reads 1.38% / 1.35% at 1.1 GHz and 1.26% / 1.23% at 1.0 GHz, with
       power at 1.0 GHz 194.2 mW.
     - sign-off ``ir`` of ``erne_tl1_1100``
   * - R45
     - The top's catch-all functional port entry (scan, clocks, resets) stood
       at 0.5 ns in both grades, while at 0.909 ns the constraints give the
       scan ports half the period, 454.5 ps.
     - high
     - Each grade's configuration gives its own entry, 0.4545 ns at 1.1 GHz.
       The partial run of the grade on release 1.1 had failed sdc on these
       ports. The early sign-off of ``erne_tl1_1100`` now passes ``sdc`` (21 of 21).
     - sign-off ``sdc`` of ``erne_tl1_1100``
   * - R46
     - The limits state ``clk`` at 1.0 ns and ``lite_clk`` at 2.0 ns for the
       1.1 GHz runs, and 1.818 ns stands nowhere.
     - medium
     - No change to the limits: their period is the longest allowed, which
       0.909 and 1.818 ns meet. The 1.1 GHz configurations hold
       ``period_ns`` to 0.909 and ``period_lite_clk_ns`` to 1.818 as goals,
       both met in the release run.

     - sign-off ``goals`` of ``erne_tl1_1100`` and ``tl1_bank_1100``
   * - R47
     - Nothing says where the top's 1.1 GHz run takes the RAMs' power from;
       at the 1.0 GHz figures the top would read 1.49% in place of 1.57%.
     - medium
     - Speed grades states it: the top counts each copy with the power of the
       partition's run at the same grade (``report`` of the macro), whose
       limits give 5.5 and 2.2 mW. The combined-drop check stops on a top
       run that did not count the partitions so. In the release run each
       copy counts 20.77 mW at 1.1 GHz, 213.5 mW in all.
     - sign-off ``power`` and ``levels`` of ``erne_tl1_1100``; ``make
       check-ir-combined``
   * - R48
     - "91 ps more on every path" is wrong: half-period ports gain 45.5 ps and
       ``lite_clk`` paths 182 ps, so the 1.0 GHz setup goals do not follow
       from closing at 0.909 ns.
     - medium
     - Speed grades gives the three classes, and says that sign-off measures
       the 1.0 GHz goals on the layout. The release run reads +175.9 ps
       (partition), +97.9 ps (top) and +101.8 ps (flat) at 1.0 GHz.
     - sign-off ``goals`` of ``tl1_bank`` and ``erne_tl1``
   * - R49
     - Every functional SDC falls back to 1000 ps, and nothing says how the
       flow, CI's early runs, flat timing and the hand-off get 909.
     - medium
     - The flow sets the period to 909 in each level's settings; CI runs the
       early sign-off of both grades; flat timing, the hand-off SDC, timing
       and power run at each grade with the period set before the SDC is
       read, and a flat session stops if ``clk`` does not run at its grade's
       period. The 1.0 GHz part keeps the default. The flow's reports of
       the release layouts time ``clk`` at 909 ps.
     - CI ``bank-early-1100``, ``top-early-1100``; ``make checks``; ``make
       handoff``
   * - R50
     - The integration notes give one grade and no spare cells.
     - medium
     - Clocks and Ports give both grades; Spare cells lists the groups, their
       places and how a metal-only change connects one.
     - integration notes
   * - R51
     - Spare flops are on no chain, so a change that uses one adds an
       unscanned flop; scan flops as spares would be taken into a chain with
       a tied clock.
     - medium
     - The spares are plain D flops (``DFFHQNx1``), which stitching never
       takes, and the integration notes say that a used spare flop is not
       scanned and that the change must be signed off at both grades. The
       release layouts' chains hold all 49,714 scan flops and no spare.
     - ``make check-scan-bank``, ``check-scan-top`` on the final layouts
   * - R52
     - Spare cells serve no function until a change connects them, against
       the statement that every added cell is one the layout needs, and they
       carry no sign-off declaration.
     - medium
     - Cells from synthesis to layout names them beside the added cells. They
       need no declaration: their inputs are tied and their outputs open, so
       sign-off's structure, equivalence and scan see no function in them.
       ``structure``, ``equiv`` and ``gatesim`` pass at both levels and
       grades in the release run.

     - sign-off ``structure``, ``equiv``, ``gatesim`` at both levels
   * - R53
     - Spare reach and speed rest on no figure.
     - low
     - The integration notes give each level's groups and places; the pitch
       is about 18 x 21 um in the partition. A change on a path closed at
       0.909 ns must be timed at both grades; no ECO configuration is
       planned.
     - integration notes, Spare cells
   * - R54
     - The placed-timing gate still reads 50 ps, 5% of 1.0 ns.
     - low
     - Timing budgets gives 5% of 0.909 ns, 45.5 ps.
     - specification
   * - R55
     - The drop shares are given in mV at 0.63 V, but the analysis runs at TT
       and 0.7 V.
     - low
     - The IR budget table gives them at 0.7 V: 11.2, 5.6 and 16.8 mV.
     - specification
   * - R56
     - No figure shows that the partition's hardest paths fit 0.909 ns.
     - low
     - Speed grades gives release 1.1's partition at 0.909 ns (+40.9 ps, a
       replay entry into a tag's clock-gate enable); the release layout
       reads +85.3 ps at 0.909 ns.
     - sign-off ``slack`` of ``tl1_bank_1100``
   * - R57
     - It is not said which netlist the cell limit counts.
     - low
     - The synthesized netlist, which holds no spare; Cells from synthesis to
       layout says so, and the size breakdown counts spares apart.
     - sign-off ``size``; ``make size-breakdown``
   * - R58
     - Flat timing misses its hold goal at FF on the south strip's quad
       outputs (-3.8 ps at ``quad_out_texel[262]``, 77 ends under +6.8 ps),
       while the top's own run reads +29.4 ps there: flat timing takes the
       port budgets' reference from all registers, which at FF sit up to
       7 ps after the top's own, and the south tap was 13.8 ps early at FF.
     - high
     - The ECO stage holds FF hold to 12 ps on extracted wires (9 ps at
       first, which left a quad input at +5.1 ps in sign-off) and the
       outputs' hold to 8 ps more (Timing budgets). The release run's flat
       check is the test.
     - ``make check-flat-timing CHECK_STAGE=final``
   * - R59
     - Taps match the partitions only to within one delay stage, and a stage
       scales between corners unlike the wire-heavy trunk (FF/SS 0.68
       against 0.72); no check holds a tap.
     - medium
     - Kept: the goals hold each copy and ``lite_clk`` against the top's
       mean at SS and FF, and the ECO stage chooses each tap's stages for
       the worse corner on sign-off's extraction of the routed wires. A
       finer last stage and a
       per-tap limit are open.
     - ``make check-clocks``
   * - R60
     - The mean insertion goal of 326.6 ps does not follow from the trunk:
       175 ps to the pins and the partition's own insertion already exceed
       it, and the integration notes still gave release 1.2's figures.
     - medium
     - The partition's SLVT clock gates took its mean insertion from 163.0
       to 142.1 ps at SS (151.4 ps before its tree was built untimed at
       10 ps); what remains over the goal is listed with its cause. The integration notes give the release run's figures.
     - clock figures of the release run
   * - R61
     - ``lite_clk`` was said to pair with the north strip, but most of the
       registers that exchange data with it are ``u_scoreboard``'s in the
       spine, and the check compares it with all of the top's registers.
     - medium
     - The Clock tree section names the partners and gives ``lite_clk``
       against them at SS and FF from the release run. The pair keeps over
       140 ps of setup and about 20 ps of hold.
     - sign-off ``slack``; clock figures
   * - R62
     - Eight trunk buffers stood within 4.3 x 2.2 um at the spine's centre,
       where the top's worst drop was found in release 1.2.
     - medium
     - Stages that share a point now stand mirrored some microns apart.
       Sign-off's ``ir`` of both grades is the test.
     - sign-off ``ir`` of ``erne_tl1`` and ``erne_tl1_1100``
   * - R63
     - The partition's mean insertion was taken at an ideal edge, while the
       trunk gives the pins 18 to 20 ps edges at SS, so every tap aimed
       4.7 ps early.
     - low
     - The routed view's insertion file is timed at 19 ps at SS and 12.5 ps
       at FF.
     - ``make final-views-bank``
   * - R64
     - The equal-length request on the trunk's nets is not held (column nets
       100.4 to 110.3 um), and the router only warns.
     - low
     - Kept as a request: the pins matched within 2.2 ps at SS with it
       missed. Failing the stage on it is open.
     - clock figures, ``trunk`` rows
   * - R65
     - Scan hops that cross taps share only the root, so the derates act on
       nearly the whole insertion (+1.0 to +3.7 ps of hold at FF).
     - low
     - The ECO stage's 12 ps hold margin at FF, on the layout tool's own
       extraction, did not cover them: sign-off read such a hop at +1.9 ps
       in release 1.3.1, as that extraction put the column taps 7 ps early.
       The hold stage pads every end under 10 ps at FF on sign-off's
       extraction of the routed wires.
     - sign-off ``slack``
   * - R66
     - The ``BUFx12`` delay stages cost about 0.24 mW.
     - low
     - Kept: the stage scales like the trunk's. The clock tree power goal
       holds the total.
     - ``make check-clocks``
   * - R67
     - The flow's clock report added the partition view's latest register,
       not its mean, and overstated how late the copies were.
     - low
     - The report adds the partition's mean insertion.
     - flow's clock report
   * - R68
     - Nothing says which clock a spare flop takes when a metal-only change
       uses it.
     - low
     - The integration notes say that a used spare flop joins a leaf net of
       its logic's own tap, never a trunk, delay-stage or RAM feed net, and
       is timed at both grades and corners.
     - integration notes, Spare cells
   * - R69
     - The clock check's spread and mean "over all registers" read a row of
       the clock figures that left out the 70 flops behind the useful-skew
       buffers, so release 1.3.2's spread was 87.1 ps, not 53.9 ps.
     - high
     - Every row of flops counts every flop; the delayed ones keep a row of
       their own, and the check takes the spread over both and fails where
       the flops row leaves any out. A bad input with one delayed flop 60 ps
       late passed the old check and fails the new one.
     - ``make check-clocks``; ``make check-faults`` (``clocks-skewed``)
   * - R70
     - The top's longest paths were closed by delaying the clock of the
       gather's read scheduling registers, not at their cause: about 180 of
       the scoreboard's registers, in the fan-in of those registers, stood
       in the north and south strips.
     - medium
     - Global placement holds the spine's units' registers, with the logic
       that connects more to them than to the strip, out of the strips
       (strip regions, see Floorplan at RTL freeze in the specification),
       and the useful skew is no longer built.
     - placement counts in the run record of release 1.3.3; sign-off
       ``slack``
   * - R71
     - With the strip regions the placer swelled cells for routes up to three
       times and lengthened the top's wires by 18%, which cost 1.9 mW.
     - medium
     - Swelling is held to 1.5 times in that pass (wires 10% longer than
       without the regions). The power goal is listed open with the rest of
       its cause.
     - sign-off ``power``
