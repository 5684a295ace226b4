Release 1.1 timed and analysed at 1.1 GHz
=========================================

Before any change for the 1.1 GHz grade, the layouts of release 1.1 (the
release build of commit d74a83a, nothing rebuilt) were signed off at
0.909 ns with the grade's configurations, and timed flat at that period.

What was run:

- ``signoff run signoff/tl1_bank_1100.toml --only lock,timing,power,ir``
  and ``signoff run signoff/erne_tl1_1100.toml --only timing,power,ir`` on
  the release build: sign-off's parasitics, its timer in every mode and
  corner, the bench's sustained workload at 0.909 ns for power, and the
  static drop. Both runs are partial, so the top's ``levels`` check did not
  run, and without it the top counts no power for the eight partitions
  (``macro_power_mw`` 0).
- ``make check-flat-timing`` with the functional constraints at 909 and
  1818 ps, on both levels' final netlists with sign-off's SPEF.
- scripts/slack_groups.py on each run's endpoint table (func, SS for setup,
  FF for hold), which groups the endpoints by the interfaces of the
  specification.
- The partition's fast timing view written from the routed partition twice,
  with the period at 1000 and at 909 ps: the two files are identical.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Release 1.1 layout
     - at 1.000 ns
     - at 0.909 ns
   * - partition, worst setup SS / hold FF (ps)
     - +131.9 / +10.1
     - +40.9 / +10.1
   * - top, worst setup SS / hold FF (ps)
     - +91.7 / +7.6
     - +0.7 / +7.6
   * - flat, worst setup SS / hold FF (ps)
     - +89.0 / +7.6
     - **-2.0** / +7.6
   * - flat, ``scan_en`` hold FF (ps)
     - +36.4
     - +36.4 (shift, no change)
   * - earliest partition input after the mean clock, FF (ps)
     - 43.7 functional, 17.5 scan
     - the same
   * - partition power, TT (mW)
     - 18.752
     - 20.618
   * - top's own cells, TT (mW)
     - 43.49
     - 47.77
   * - partition drop VDD / VSS
     - 0.466 / 0.438%
     - 0.512 / 0.481%
   * - top drop VDD / VSS
     - 1.427 / 1.390% (partitions' current included)
     - 1.386 / 1.380% with the top's own cells only; about 1.57% with
       the partitions (below)

The top's drop at 1.1 GHz with the partitions' current was not measured,
because the partial run gives the partitions no power. It is estimated from
the two measured runs: the top's own cells alone read 1.386% at 47.77 mW,
so 1.262% at the 43.49 mW of 1.0 GHz, and the partitions added 0.165% to
that in release 1.1's run. Scaled with the partition's power (x1.10), that
gives 1.386 + 0.181 = 1.57% of the top's 1.6% share. The worst point is the
same at both grades, VDD at (241.7, 140.1) um in the middle of the spine.
Combined at 1.25 times the 1.1 GHz power, (0.512 + 1.57) x 1.25 = 2.6%,
within 3%.

Endpoints by group
------------------

Top, func, SS, at 0.909 ns (setup):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Within 10 ps
     - Worst (ps)
     - Worst path
   * - AXI4 read inputs into the miss arbiter
     - 78
     - 5
     - +0.7
     - ``m_axi_arready`` to ``u_miss_arb.ar_valid_q``
   * - AXI4 read port, other
     - 314
     - 0
     - +30.3
     - ``m_axi_rid[3]`` to ``u_fill_dist.r_id_q[3]``
   * - scan ports in func
     - 74
     - 0
     - +48.4
     - ``scan_in[9]`` to ``u_bank2/scan_in[1]``
   * - quad ports
     - 779
     - 0
     - +37.5
     - ``quad_out_ready`` to the output gate's enable
   * - through bus
     - 576
     - 0
     - +50.1
     - ``ldst_in[61]`` to ``u_ldst_west.bus_out[61]``
   * - AXI4-Lite port
     - 92
     - 0
     - +390.4
     - ``s_axil_rready`` to ``u_lite_regs.u_ar.full1``
   * - partition crossings (top's side, partition as its view)
     - 7,184
     - 0
     - +68.4
     - ``u_bank4/rb_read_data[1]`` to ``u_gather.out_texel_q[385]``
   * - top's own register paths
     - 15,932
     - 0
     - +12.4
     - ``u_scoreboard.done_slot_q[27]`` to ``u_gather.rb_read_valid[4]``

Partition, func, SS, at 0.909 ns: its own register paths +40.9 ps
(``u_replay_queue`` stored line into a tag's clock-gate enable), its ports
+159.2 ps, scan inputs +224.0 ps. Hold at FF: own paths +10.1 ps, ports
+11.1 ps.

Flat at 0.909 ns, the ten worst setup endpoints are all in two groups: six
AXI4 read inputs into the miss arbiter (-2.0, -0.8, +0.9, +1.2, +1.5 and
+8.0 ps, ``m_axi_arready`` into ``full_q[9]``, ``ar_valid_q``, ``full_q[8]``,
``[14]``, ``[15]``, ``[5]``) and four scoreboard-to-gather paths in the
top (+12.3 to +16.5 ps). No partition crossing comes within 16 ps in flat
timing. Hold at FF is unchanged by the period (+7.6 ps, ``s_axil_wvalid``).

Diagnosis
---------

Every group lost what the period took from it, and no more: 91 ps on the
top's ports and its own paths, 45.5 ps on each side of the partition's
ports, and 91 ps inside the partition. The layouts were repaired to 1.0 ns,
so no stage worked on a path that had 91 ps or more at 1.0 ns, and the
slowest group at the faster period is simply the one that had least at
1.0 ns.

The worst of them, ``m_axi_arready`` into the miss arbiter, has 254 ps of
data path at SS inside a 329 ps budget. 93 ps of it are four hold delay
cells, which hold repair put on the path while it kept setup only to the
1.0 ns target, where they cost nothing. The capturing register is
clocked 59 ps before the reference register of the port budget, which
costs the same amount of setup and gives hold that much room at SS.

The crossings have 68 ps at the top and do not appear among flat timing's
worst paths. The uncommon, derated part of their clock paths is therefore
not what limits the grade, and the top's tree was left as it is.

The top's drop comes within 0.03% of its share at 1.1 GHz. Its cause is
analysed in its own record (Top static drop).

Plan
----

- Close the layouts at 0.909 ns: every stage's repair works to the faster
  grade's period, and hold repair then keeps the setup of the faster grade.
  This serves every group, and first the AXI4 read inputs. It is judged at
  placement and global route before anything else is changed.
- The top's clock trunk, useful skew on the miss arbiter and moving its
  registers to the north pins stay in reserve for what the closed layout
  leaves. The long runs on the upper layers are not taken up: they serve
  the repair buffer count, not the grade.
- Spare cells go into both levels (a new base-layer revision).
- The top's drop is fixed at its cause in the grid.
