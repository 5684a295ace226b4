Release 1.3.2: the top's hold on sign-off's wires
=================================================

Release 1.3.2 keeps release 1.3.1's RTL, partition and top up to its routed
stage, and changes only the top's last two steps: the ECO stage aims the
clock taps on the routed wires as sign-off extracts them, and a new hold
stage (``08_hold``) pads the ends that fall under 10 ps at FF on those
wires. The release figures come from the clone that ran release 1.3.1 (from
commit ``ab64199`` with an empty build folder), brought to commit
``6c393bf``: make redid the top from its ECO stage, since only that
stage's inputs had changed, and kept the rest by content. The partition's
and the top's sign-off ran again at both grades with ``--record``, followed
by the own checks, ``make handoff`` and the fault checks.

Diagnosis
---------

Release 1.3.1 missed the top's hold goal: sign-off read three scan hops
from the gather's output register into texel registers at +1.9, +5.1 and
+5.5 ps at FF, where the flow's ECO stage had read the worst at +10.6 ps.
On release 1.3.1's final database in the layout tool:

* with the tool's own extraction: +10.6 ps;
* with the tool's SPEF written and read back, and with sign-off's via
  resistances set on the cut layers: +10.6 ps both times;
* with sign-off's SPEF (``parasitics/FF.spef``) read in: +1.9 ps, sign-off's
  figure.

So the gap lies in the extraction, not in the timer or its settings. Against
sign-off's timing, the tool's extraction put the clock at the top's 10,558
registers 7.7 ps earlier at FF on average (0.5 to 13.3 ps). The gather's
output registers on the south tap, whose trunk wire is short, were 0.5 to
4.8 ps early; the other units' registers 4.7 to 13.3 ps. On the worst hop
the capture clock came 7.7 ps later in sign-off, 5.1 ps of it on the trunk's
wire from the root to the column2 tap's first delay stage (49.1 ps against
44.0). The taps had therefore been aimed on wires faster than sign-off's,
and the hops from the south tap into the column taps lost the difference.

OpenROAD's extractor with the kit's rules and via resistances, run on the
routed DEF, gave sign-off's SPEF byte for byte apart from the date line, in
about 75 s.

Change
------

* ``flow/erne_tl1/extract.tcl`` and a make rule extract each routed stage
  of the top in that way (``06_route.spef``, ``07_eco.spef``,
  ``08_hold.spef``).
* The ECO stage aims the taps on ``06_route.spef``. On it the ``lite_clk``
  tap was 10.9 ps (SS) and 15.3 ps (FF) early and took one more delay stage;
  the ``clk`` taps kept theirs. The ECO's repair then ran as before, on the
  tool's own extraction, with its margins.
* ``08_hold`` reads ``07_eco.spef`` and pads, with the kit's delay cells at
  their load pins, the ends under 10 ps at FF: 16 ends, from +1.9 ps, with
  16 cells and one resized cell. Only their nets were routed again.
* ``08_hold.spef`` gives the final record: setup +39.4 ps at SS and hold
  +10.5 ps at FF at the layout's 0.909 ns period.

.. list-table:: Top at 909 ps on release 1.3.1's route (ps)
   :header-rows: 1

   * - Stage
     - Release 1.3.1
     - Release 1.3.2
   * - ECO stage, tool's extraction: setup SS / hold FF
     - +42.2 / +9.3
     - +40.7 / +9.3
   * - ECO stage, sign-off's extraction: hold FF
     - +1.9 (sign-off)
     - +1.9 (``07_eco.spef``)
   * - hold stage, sign-off's extraction: setup SS / hold FF
     -
     - +39.4 / +10.5

Release run
-----------

Each level and grade ran ``signoff run ... --record`` by its make target
(``signoff-bank``, ``signoff-bank-1100``, then ``signoff-top`` and
``signoff-top-1100`` side by side with four jobs each, 66 and 73 minutes).
``tl1_bank``, ``tl1_bank_1100`` and ``erne_tl1_1100`` gave SIGNOFF PASS.
``erne_tl1`` gave SIGNOFF OPEN on its power goal alone (195.88 mW against
194.2, listed in ``signoff/pending`` since release 1.3); its hold goal now
passes.

.. list-table:: Sign-off (ps, mW, %)
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.3.2
   * - partition setup at 1.0 / 1.1 GHz, hold
     - +180.0 / +110.9, +8.3
     - +180.0 / +110.9, +8.3
   * - top setup at 1.0 / 1.1 GHz
     - +97.8 / +41.5
     - +98.4 / +39.5
   * - top hold at FF
     - +1.9
     - +10.5
   * - top's worst hold ends at FF
     - ``out_texel_q`` scan hops into texel registers
     - ``u_xbar.u_input.port_data`` into ``entry1``, texel scan hops
       between entries
   * - top's worst setup path at 1.1 GHz
     - ``pending_q[31]`` to ``rb_read_pixel[0]``
     - ``done_slot_q[26]`` to ``rb_read_valid[0]``
   * - power at 1.0 / 1.1 GHz
     - 195.86 / 215.29
     - 195.88 / 215.31
   * - top's own clock power at 1.0 GHz
     - 5.846
     - 5.850
   * - top drop VDD / VSS at 1.0 GHz
     - 1.22 / 1.34
     - 1.22 / 1.34
   * - top drop VDD / VSS at 1.1 GHz
     - 1.34 / 1.47
     - 1.34 / 1.47
   * - top's placed cells / hold buffers
     - 48,924 / 1,611
     - 48,981 / 1,668
   * - top's SLVT share
     - 27.1
     - 27.1

The top has 57 hold buffers more than in release 1.3.1: 41 from the ECO
stage's repair, whose ends moved with the ``lite_clk`` tap, and the hold
stage's 16. By the unit they feed: ``u_lite_regs`` +17, ``u_gather`` +11,
``u_ldst_west`` +10, ``u_fill_dist`` +9, ``u_xbar`` +5. The 1.0 GHz
setup is set by the same scan input as in 1.3.1 (``scan_in[5]`` to
``u_bank1/scan_in[1]``).

The three configurations that passed were then run with ``--release``
(``--out build/signoff-release/NAME``, after the own checks): SIGNOFF PASS
for ``tl1_bank`` (30 checks), ``tl1_bank_1100`` (30) and ``erne_tl1_1100``
(31). ``erne_tl1`` was not, since its power goal is open and the release
bars allow nothing open; ``runs/excerpts/erne_tl1-release.txt`` is still
release 1.3's.

Own checks
----------

On the same build after sign-off: ``make checks CHECK_STAGE=final`` by its
parts, ``make handoff``, ``make check-clocks``, ``make check-faults
CHECK_STAGE=final``, ``make handoff-faults``, ``make bench``, ``make
pictures``, ``make ir-maps`` and ``make size-breakdown`` (excerpts in
``runs/excerpts/``).

* Passed: scan shift through all chains, four-state reset, the raw resets'
  reach, SLVT share, utilization (50.5%), channels, hold buffers (130 a
  copy, 1,668 at the top), flat timing, combined drop (2.06 / 2.02% at
  1.0 GHz, 2.27 / 2.22% at 1.1 GHz), the hand-off's view and SDC checks,
  every bad input of ``check-faults`` (14 of 14) and of ``handoff-faults``,
  and the twelve testbench runs.
* Flat timing: setup +104.2 ps at 1.0 GHz and +39.4 ps at 1.1 GHz, hold
  +8.4 ps at FF (release 1.3.1: +1.9), ``scan_en`` hold +51.0 ps, and the
  earliest scan input of a partition 15.8 ps after its reference clock
  (``u_bank6/scan_in[3]``).
* ``check-clocks`` failed on three goals, as listed below; ``lite_clk``
  against the top's ``clk`` flops now reads +9.5 ps at SS and -1.7 ps at FF
  (release 1.3.1: -10.8 and -15.2), within its 10 ps.
* Sign-off's crossing check was run again (``--only crossings``) on release
  1.3.1's final DEF with the D pin of ``u_lite_regs.enable`` moved onto the
  output of ``u_lite_reset.sync_n``. It passed, with the same four
  crossings, so ``make check-reset-reach`` still stands in for it.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Goal of release 1.3
     - Release 1.3.2
     - Met
   * - top setup at 1.0 / 1.1 GHz, at least +55 / +35 ps
     - +98.4 / +39.5 ps
     - yes
   * - top and flat hold at FF, at least +6.8 ps
     - +10.5 / +8.4 ps
     - yes
   * - flat setup at 1.0 / 1.1 GHz, at least +48 / +35 ps
     - +104.2 / +39.4 ps
     - yes
   * - power at 1.0 GHz, at most 194.2 mW
     - 195.88 mW
     - no
   * - hold buffers, at most 400 / 1,826
     - 130 / 1,668
     - yes
   * - partition clock pins' spread, at most 5 ps
     - 3.4 / 2.8 ps (SS / FF)
     - yes
   * - each copy against the top's flops, within 10 ps
     - -9.7 to -6.2 / +0.4 to +3.3 ps
     - yes
   * - ``lite_clk`` against the top's ``clk`` flops, within 10 ps
     - +9.5 / -1.7 ps
     - yes
   * - register spread at SS, at most 50 ps
     - 53.9 ps (balanced tree)
     - no
   * - mean insertion at SS, at most 326.6 ps
     - 333.1 ps
     - no
   * - clock tree power at TT, at most 13.22 mW
     - 14.79 mW
     - no

Not done and weaknesses
-----------------------

* The taps still move in whole stages. On sign-off's wires the south tap
  sits +0.9 ps from its target at SS and +15.8 ps at FF, since its four
  stages are cells, which speed up at FF more than the trunk's wire to the
  other taps; hops from it into the column taps are what the hold stage
  pads.
* ``lite_clk`` now sits +9.5 ps from the top's ``clk`` flops at SS, close
  to its 10 ps.
* The ECO stage still repairs on the layout tool's own extraction, with the
  margins found for it; only the last stage and the taps read sign-off's.
  The partition's flow reads its own extraction throughout; there the gap
  is small (hold at FF +9.1 ps in the flow, +8.3 ps at sign-off).
* The hold stage's 10 ps is a margin over the goal, not derived: its pads
  were routed after the check, and the final extraction read +10.5 ps.
* The register spread, the mean insertion, the clock tree power and the
  top's power goal stay open, with the causes given in ``signoff/pending``.
* The release figures come from the clone of release 1.3.1's run with the
  top redone from its ECO stage, not from a fresh clone.
