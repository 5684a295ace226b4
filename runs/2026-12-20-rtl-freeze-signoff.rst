RTL freeze and sign-off of both levels
======================================

Both levels were taken from the RTL to GDS again on a fresh machine, the last
RTL change was made, the outline was set from measured areas, and the whole
sign-off ran at each level. Timing in the flow rows is the flow's own, with
SS and FF loaded together and wires extracted after routing; sign-off rows
are from the sign-off reports.

Flow on the previous RTL
------------------------

The flow repeated the last recorded results exactly: the partition at 16,541
cells, +99.7 ps SS and +6.2 ps FF hold. The top, now repairing its scan_en
tree with the case analysis lifted, reached its ECO stage with 61,865 cells at
+61.3 ps SS and +7.5 ps FF hold. The partition's whole sign-off passed on it
(+111.4 ps setup, +5.8 ps hold).

The top's physical checks were then run on their own (placement, grid, size,
structure, design, equiv, lvs, parasitics, electrical, slack, corners, routing,
crossings, exceptions, clocks, constrained, sdc, macros, drc, levels):

::

  PASS  electrical   13 of 13 items passed, 577 s
  PASS  slack        42 of 42 items passed, 578 s
  PASS  routing      6 of 6 items passed, 1814 s
  PASS  drc          3 of 3 items passed, 2804 s
  FAIL  structure    4 of 6 items passed, 33 s
  FAIL  design       13 of 14 items passed, 39 s
  FAIL  levels       0 of 1 items passed, 0 s
  setup_slack_ns=0.06242 hold_slack_ns=0.007103

* structure: 26 constant outputs (the fixed AR fields) and 43 unread inputs
  (ignored AXI4-Lite address, protection, strobe and data bits). All follow
  from the interface and are now listed under ``[[allow]]`` with reasons.
* design: a thirteenth testbench run had been added for C2, and the bench may
  have twelve. It became the last phase of ``replay``.
* levels: the partition's RTL had changed since its sign-off run.
* electrical passed, so the scan_en tree now keeps the slew limit that it
  broke before (350 ps against 320 on some branches).

C2 hold in the partition
------------------------

The hold of a new request while its set has an entry with no way added 523
cells to the partition's synthesis (12,057) and cost about 40 ps of setup on
the tag pipe's grant. On the trial-netlist floorplan the partition routed at
+56.9 ps SS and +6.3 ps FF hold, and the top at +27.9 ps and +7.8 ps. The new
latency bound of ``replay`` fails without the hold (largest quad latency
2,287 cycles against a bound of 858) and passes with it (316).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Partition (um)
     - Die (um)
     - Result
     - Utilization
   * - 108.864 x 85.86
     - 477.252 x 241.920
     - routed, areas measured (62,676 um2)
     - 54.3%
   * - 110.592 x 86.40
     - 484.164 x 243.000
     - routed
     - 53.6%
   * - 112.320 x 86.40
     - 491.076 x 243.000
     - stopped at placement: a column of taps fell under the half-density strip
       before a RAM's pin edge (DPL-0033)
     -
   * - 110.592 x 87.48
     - 484.164 x 245.160
     - routed, the freeze run
     - 52.8%

The third size would have come closest to 53%, but the tap columns would have
needed to move, so we kept 64 width steps and added two row pairs instead.

Top sign-off on the freeze outline
----------------------------------

The first whole run of the top on the freeze outline failed two checks.

* gatesim: all 24 runs stopped in their second cycle on the partition's
  credit assertion. The top's gate-level runs took the partition's RTL as its
  model, and from a random start the assertion saw the random credit count
  before the reset had reached the partition. The partition's routed netlist
  is now the model, as the chip has it, and a run of that check alone passed
  all 24.
* ir: VDD dropped 2.17% against the top's 1.6% (15.2 mV at
  ``input24529``, at the top edge of the north strip), and VSS 1.58%. The
  north strip had one VDD strap on M6, at y = 234.2 um, so its top rows drew
  their current through 9.6 um of 0.12 um M5 straps, under the densest
  cells of the strip (the AXI port registers). The top's M6 straps now stand
  every 2.7 um with the nets alternating, as in the partition.

With the denser M6 the top routed again with no marker (62,739 cells, +54.7
ps SS and +7.9 ps FF hold in the flow). Sign-off's power and IR checks alone
then read 0.94% on VDD and 1.13% on VSS, and the next whole run failed one
more check:

* electrical: two pins of one repair buffer's net over the 320 ps slew
  limit at SS (335 ps at ``rebuffer36435/A``), where the flow's own
  extraction read 308 ps. Nineteen pins stood between 288 and 320 ps in the
  flow. The ECO stage now holds slews to 90% of the limit, and repairs them
  on the routed database.

Final sign-off
--------------

Both levels then passed their whole sign-off on the frozen RTL, the
partition first, whose verdict the top's ``levels`` check reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tl1_bank``
     - ``erne_tl1``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup, SS
     - +80.0 ps
     - +55.8 ps (``m_axi_arready`` to the miss arbiter)
   * - hold, FF
     - +7.1 ps
     - +6.8 ps (a scan link in the crossbar's input register)
   * - IR drop, VDD / VSS
     - 0.47% / 0.42% (limit 0.8%)
     - 1.20% / 1.27% (limit 1.6%)
   * - power, workload, TT
     - 19.1 mW
     - 199.3 mW
   * - mutants caught
     - bars met
     - 30 of 30, 18 of 20
   * - cells
     - 17,129
     - 62,755

::

  PASS  slack        42 of 42 items passed, 1344 s
  PASS  ir           2 of 2 items passed, 1877 s
  PASS  mutants      2 of 2 items passed, 3986 s
  PASS  drc          3 of 3 items passed, 4256 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS erne_tl1: 30 passed; not applicable: frozen, antenna, faults, record

The own checks on the final layouts (``make checks CHECK_STAGE=final``):

* flat timing across both netlists with sign-off's parasitics: +46.2 ps of
  setup at SS and +6.8 ps of hold at FF, in both modes;
* combined IR drop at 1.25 times the workload's power: 2.14% on VDD over
  ``u_bank2`` and 2.08% on VSS, against 3%;
* scan shift through all 37 chains, four-state reset (17 control outputs
  known after reset), SLVT share 3.4% at the top and 1.2% flat, utilization
  53.0%, channels 9.792 um.

The first run of the flat check read -208 ps of hold at FF, because it read
the constraints before marking the trees built, so the port budgets did not
follow the clock arrival. It now reads them as the flow and sign-off do.

Not run: the protocol model on the C2 hold as built (with its T1 term).

Mutants
-------

Six of the eight survivors of the top's first function run got a check of
their own (30 of 30 and 18 of 20 caught in a run of the function checks).
Two stay, and the reasons are in the README.
