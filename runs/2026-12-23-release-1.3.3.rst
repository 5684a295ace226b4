Release 1.3.3: the top's spine registers held out of the strips
===============================================================

Release 1.3.3 keeps the RTL and the partition of release 1.3.2 and lays the
top out again from its global placement: the registers of the spine's units
that the placer had put in the north and south strips are held in the spine,
and the useful skew on the gather's read scheduling registers goes. The
clock check now counts every register, the delayed ones included. The
release was built at commit ``7e48954``. Its figures come from a clone of
commit ``22c745f`` with an empty build folder, in which the partition was
built and signed off at both grades. The clone was then brought to commit
``1cc8421``, which changes only the top's scripts, and make built the top
from its floorplan; brought on to ``41b3025`` and then ``7e48954``, which
change only the top's ECO and hold scripts, make redid those two stages.
Every input of the other stages is the same at ``7e48954``, so the layout is
the one that ``7e48954`` builds. The top was then signed off at both grades
(``--record``), followed by the own checks, ``make handoff`` and the fault
checks.

Clock check
-----------

Since release 1.3.1, the clock figures gave the 70 flops behind the
``read_skew_*`` buffers a kind of their own, and the ``flops`` row, which
``make check-clocks`` reads for the spread and the mean over all registers,
left them out. Release 1.3.2's spread over all registers at SS was 87.1 ps
(308.9 to 396.0 ps), not the 53.9 ps of its record; its mean moves by less
than 0.1 ps.

* Fix (commit ``cceff12``): the ``flops`` and ``top_flops`` rows count every
  flop, and the delayed ones keep a row of their own (``skewed_flops``), now
  empty. The check takes the spread over both rows and fails where the
  ``flops`` row leaves out any flop of the ``skewed_flops`` row.
* Test: a new bad input of ``make check-faults`` (``clocks-skewed``), the
  clock case with every goal met but one flop behind a ``read_skew`` buffer
  at 405.4 ps, 60 ps after every other register. The check of release 1.3.2
  passed it (spread 48.4 ps, CHECK PASSED); the mended one fails it (spread
  108.4 ps, and the ``flops`` row leaves the flop out).

Diagnosis
---------

On release 1.3.2's placed top (``04_place``, 909 ps, ideal clocks) the worst
setup path ran from ``u_scoreboard.done_pixel_q[5]`` through 25 cells of
the release logic to ``u_gather.rb_read_valid[1]`` at -83.9 ps; the repair at
placement stopped at -122 ps of its own aim and then sized the whole top for
area (9.2% SLVT at placement, against 29.4% on release 1.3's netlist, which
reached -15.0 ps there). The fan-in of each read scheduling register holds
about 1,800 of the scoreboard's 2,286 registers, and 185 of these stood in
the strips: 157 in the north strip and 28 in the south strip, with logic of
their own. Their positions after the first global placement pass show how
they got there: a trail of them runs over the partitions of column 1 from
the spine to both strips. The placer spreads cells over the partitions as if
these were open, and legalization then puts each at the nearest row.

Trials at placement, each on release 1.3.2's netlist and floorplan (top at
909 ps, flow reports):

.. list-table::
   :header-rows: 1

   * - Trial
     - Scoreboard registers in the strips
     - Placement, worst setup
     - Kept
   * - release 1.3.2's flow
     - 185
     - -83.9 ps
     -
   * - no register spreading in timing-driven placement
     - 185 (same placement)
     - -83.9 ps
     - no
   * - target density 0.55 in place of 0.45
     - 236
     - -60.0 ps
     - no
   * - hard blockages over the channels during global placement
     - about 250
     - -132.0 ps
     - no
   * - a fence region over the spine for the scoreboard's registers
     - 0, but the placer kept the region for them and pushed about 29,000
       other cells out of the spine (-629.9 ps at global placement)
     -
     - no
   * - strip regions for the second pass (commit ``22c745f``)
     - 0
     - -20.3 ps
     - replaced
   * - strip regions, swelling held to 1.5 times (commit ``1cc8421``)
     - 0
     - -47.1 ps
     - yes

The strip regions: after the first pass each strip becomes a region of the
cells that the pass put there, less those bound for the spine, which are the
registers and clock gates of the spine's units in the north strip, the
scoreboard's in the south strip, and the strips' logic that connects more to
the spine or to those cells than to the strip (950 cells, 209 of them
registers and clock gates). The second pass and legalization hold the
regions, which then go.

On commit ``22c745f`` the top met its timing without the useful skew:
-5.4 ps after the tree, +28.0 ps after routing, +39.6 ps after the ECO
stage, and +38.5 ps setup and +10.2 ps hold at FF on sign-off's wires at the
end; sign-off read +113.0 ps setup at 1.0 GHz (``--only slack``). But its
own power rose to 46.76 mW (``--only power``, 44.94 mW in release 1.3.2),
and the register spread over all registers read 50.0 ps at SS. With the
regions, the second pass read its routing estimate at 2.0 of the target in
the worst 1% of the die (1.6 without them) and swelled cells up to three
times; the legalized wires came out 18% longer, and the top took more slew
and long-wire buffers (+0.78 and +0.44 mW, 1,616 and 335 before, 2,002 and
486 after), most of them on logic nets and on the ``ldst_in`` inputs (24
long-wire buffers before, 117 after).

Sign-off's power of the routed stage (``06_route``) of each, with
``--only power``, the top's own: release 1.3.2 44.81 mW, ``22c745f``
46.65 mW, swelling held to 1.5 times 45.27 mW. Without swelling
(``-skip_routability``) detailed routing left 191 markers.
Legalizing alone with the regions, after an unchanged second pass, piled
the bound cells at the spine's edges, and the router did not converge
(about 600 markers, 363 of them M7 shorts); moving the bound cells first to
the middle of their spine neighbours left about 300. A third pass without
the regions put the scoreboard's registers back in the strips (136 north,
42 south); one with them lengthened the wires by 24%.

Change and release run
----------------------

Kept: strip regions with swelling held to 1.5 times (``1cc8421``), the ECO
and hold stages opening rings left by their routes (``41b3025``), and
``lite_clk``'s tap allowed a ``BUFx16f`` (``7e48954``). The useful skew is
no longer built (``flow/erne_tl1/retired/useful_skew.tcl``).

Sign-off with ``--record``, one run at a time with eight jobs:
``tl1_bank`` PASS (+180.0 ps, hold +8.3 ps), ``tl1_bank_1100`` PASS
(+110.9 ps), ``erne_tl1`` OPEN on the power goal alone (setup +121.8 ps,
hold +10.1 ps, power 196.33 mW), ``erne_tl1_1100`` PASS (setup +40.9 ps,
hold +10.1 ps, power 215.81 mW). ``erne_tl1_1100`` then passed
``--release`` (31 checks). The partition's ``--release`` runs were not
repeated.

Own checks on the same build: scan shift, four-state reset, the raw
resets' reach, SLVT share (25.5% top, 10.7% flat), utilization (50.5%),
channels, hold buffers (130 a copy, 1,556 at the top), flat timing (setup
+106.4 / +37.3 ps at 1.0 / 1.1 GHz, hold +8.4 ps, ``scan_en`` hold
+51.2 ps), combined drop, ``make handoff``, ``make handoff-faults``, every
bad input of ``make check-faults`` (15 of 15, ``clocks-skewed`` among
them) and the twelve testbench runs passed. ``make check-clocks`` met the
spread (45.3 ps over all 49,590 flops at SS), each copy against the top's
flops (-3.4 to +1.0 ps at SS, +6.1 to +9.9 ps at FF) and ``lite_clk``
(+7.2 / -1.1 ps), and missed the mean insertion (329.7 ps) and the clock
tree power (14.591 mW; release 1.3: 14.695). ``.ci/run`` passed with an
empty HOME on a fresh clone of ``7e48954`` in 1,110 s.

Against the figures of release 1.3 that the release was to return to, the
spread (45.3 against 45.7 ps) and the clock tree power (14.591 against
14.695 mW) are back; power (196.33 against 195.74 mW) is not.

Sign-off's crossing check was run again (``--only crossings``) on
``22c745f``'s final DEF with the D pin of ``u_lite_regs.enable`` moved onto
the output of ``u_lite_reset.sync_n``: it passed with the same four
crossings, so ``make check-reset-reach`` still stands in.
