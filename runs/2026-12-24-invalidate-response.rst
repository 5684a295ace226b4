Invalidate response time: an extra testbench for the core's acknowledge
======================================================================

The core's side of the invalidate handshake (``tl1_invalidate_ctrl``) holds
its acknowledge until the register block lowers the request. A fault that
lowered the acknowledge one clk cycle after raising it, whatever the
request, passed every run of the testbench and every CI step at ``18d4de9``
(line 47, ``invalidate_ack || !invalidate_req`` for
``invalidate_ack && !invalidate_req``). The RTL is unchanged. The testbench's
files are locked, so the test that was missing is an extra testbench.

Fault
-----

The register block samples the acknowledge at ``lite_clk`` edges, which
fall on every second ``clk`` edge. From an idle block the acknowledge rises
in a ``clk`` cycle that does not end on a ``lite_clk`` edge. With the fault
it is low again before the register block samples it, the request stays
raised, and the core starts a second invalidate-all. The second
acknowledge is seen, so the write is answered 3 ``lite_clk`` cycles late.
The second invalidate ends before the response, so every register read and
every quad gives the same data as without the fault. Only the response time
shows it, and no run timed that response.

When the acknowledge rises in the ``clk`` cycle that ends on a ``lite_clk``
edge, no output can show the fault. The register block takes the
acknowledge at that edge and lowers the request, and the acknowledge is low
at the next ``lite_clk`` edge with or without the fault. The core starts no
second invalidate, because the request is already low.

A monitor bound to the top's AXI4-Lite port (for this study only, not
committed) gave the response time of each invalidate in the testbench's
runs ``invalidate``, ``resets`` and ``registers``, in ``lite_clk`` cycles
after the later of the write's AW and W transfers:

.. list-table::
   :header-rows: 1

   * - Invalidates
     - Without the fault
     - With the fault
   * - 14 from an idle block
     - 7
     - 10
   * - 2 behind another write
     - 6 and 8
     - 9 and 11
   * - 9 behind fill beats
     - 15 and 17
     - 15 and 17

Test
----

* The interface document now gives the time. With IDLE at 1 and the
  previous B response taken, ``s_axil_bvalid`` is first high in the seventh
  ``lite_clk`` cycle after the later of the AW and W transfers.
* ``tests/tl1_invalidate_tb.sv`` (``make bench-extra``, run ``idle``)
  instantiates the top with only its AXI4-Lite port active. It times six
  invalidates: AW and W together, AW 2 and 5 cycles first, W 3 cycles
  first, ``bready`` held low for 4 cycles, and one with a STATUS read inside
  it that must show INVALIDATING. STATUS and CONTROL are read back after
  each. The run takes 0.15 s in the simulator at 1.0 and 0.909 ns.
* Both top configurations name it as an extra bench, which sign-off's
  mutant and coverage checks run beside the main testbench, except at a
  release. Sign-off's ``bench`` check runs the main testbench alone.
* Both also plant the fault from ``tests/cases/invalidate_ack_pulse.patch``,
  and ``make bench-extra`` must then print ``BENCH FAIL``. The fault runs
  this command, which does not depend on how sign-off treats extra benches.

.. list-table::
   :header-rows: 1

   * - Run
     - Without the fault
     - With the fault
   * - twelve runs of ``make bench``
     - BENCH PASS
     - BENCH PASS
   * - ``make bench-extra``
     - BENCH PASS
     - BENCH FAIL, 6 checks, first ``B_TIME``
   * - run ``idle`` built by Verilator
     - BENCH PASS (as the mutant check's extra bench)
     - BENCH FAIL, the same 6 checks

With the fault, in the simulator::

  CHECK B_TIME at 69.5 ns: invalidate with AW and W together: bvalid first high 10 lite cycles after the later of AW (25) and W (25), expected 7
  CHECK B_TIME at 299.5 ns: invalidate with bready low for 4 cycles: bvalid first high 10 lite cycles after the later of AW (135) and W (135), expected 7
  BENCH FAIL 6 checks failed, first B_TIME

Sign-off
--------

We ran ``make signoff SIGNOFF_FLAGS=--release`` with eight jobs on a fresh
clone of ``1dbac90`` with an empty build folder, in 1 h 41 min. It rebuilt
release 1.3.4's layouts from the same RTL and flow, and at every level and
grade the ``record`` check found the main figures within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run, ``--release``
     - Verdict
     - Setup / hold
     - Power
     - ``faults``
   * - ``tl1_bank``
     - PASS, 30 checks
     - +180.0 / +8.3 ps
     - 18.87 mW
     - none planted
   * - ``tl1_bank_1100``
     - PASS, 30 checks
     - +110.9 / +8.3 ps
     - 20.74 mW
     - none planted
   * - ``erne_tl1``
     - FAIL on the power goal alone (OPEN without ``--release``)
     - +128.2 / +10.3 ps
     - 195.01 mW (goal 194.2)
     - 1 of 1
   * - ``erne_tl1_1100``
     - PASS, 32 checks
     - +47.4 / +10.3 ps
     - 214.36 mW
     - 1 of 1

From the top's runs, with the faults item of the report::

  PASS  faults       1 of 1 items passed, 2 s
  invalidate_ack_pulse: the command exited with 2 and printed 'BENCH FAIL'
  SIGNOFF FAIL erne_tl1 (not signed off): 31 passed; failed: goals; not applicable: frozen, antenna
  SIGNOFF PASS erne_tl1_1100: 32 passed; not applicable: frozen, antenna

The extra bench runs in the mutant check of CI's step ``top-function``,
which is not a release. There the mutants were caught 30 of 30 and 19 of 20,
as before, and ``faults`` passed 1 of 1. ``.ci/run`` passed all 12 steps
with an empty HOME on a fresh clone of ``1dbac90``, in 933 s.

The own checks of the same build passed, 14 of 14, with release 1.3.4's
figures: SLVT 4.3% in the partition, 23.0% at the top and 9.9% flat,
utilization 50.4%, hold buffers 130 a copy and 1,433 at the top, and
``scan_en`` hold +55.0 ps. ``make handoff``, ``make check-clocks`` and
``make check-faults`` were not run again, because no layout changed.

Not checked
-----------

* Invalidates behind traffic are not timed. The interface document gives
  them no fixed time, and the fault changes their time only when the
  acknowledge rises between two ``lite_clk`` edges.
* An extra bench does not count at a release, so the release's mutant and
  coverage bars rest on the main testbench alone. Sign-off's mutant draw at
  the top holds one mutant of ``tl1_invalidate_ctrl`` (line 48, the cleared
  value inverted), which the run ``registers`` catches, and none at line 47.
* The extra bench starts every write at the same clock alignment and does
  no random traffic.
