Top sign-off
============

The first whole run of ``signoff run signoff/ltr_top.toml`` (top-run1) took 1 h 59 min and 19 GB at its peak, on
the routed top of commit d6cf785 with the slice's views of slice-run5. The checks run side by side, and the longest
were the routing check (7,114 s, mostly the router's rule check tile by tile), the timing group with the exceptions
audit (about 6,570 s) and power (6,461 s before it stopped). Nineteen checks passed, DRC, LVS, routing, clocks,
electrical, sdc and constrained among them.

::

  figures: setup_slack_ns=-3.589 hold_slack_ns=0.0108 placed_cells=82961 clock_skew_ns=0.028
           port_skew_ns=0.018 clock_latency_ns=0.606 router_violations=0 drc_violations=0
           die 665.98 x 265.68 um

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - slack
     - setup/func/SS -0.033 ns and setup/shift/SS -3.589 ns, scan_in[5] to u_ring_node.ring_out_flit[32]/SI,
       1 endpoint
     - chain 5 starts on the ring node's registers, but ``scan_in[5]`` was timed from ``core_clk`` under the
       crossing bound of 1.111 ns. Its input delay now counts from ``ring_clk`` (commit after e811e59).
   * - crossings
     - ``u_reg_bus.core_down`` to the ring node's synchronizer unlisted; the entry named ``u_reg_bus.core_up``
     - the entry now names ``core_down``
   * - crossings
     - core_rst_n to u_alloc.gen_port[0].slice_mask_q[0]: stage 1 of 2 must feed one flip-flop
     - synthesis had mapped the reset synchronizer's test-mode bypass into one ``OA222x2`` cell with a redundant
       term from ``core_rst_n``, which case analysis on ``test_mode`` does not cut; the bypass is now two kept
       library cells (commit 7535617), and crossings passes (top-fix3)
   * - structure
     - the lockup latch, the 30 reserved inputs ``mig_update[63:34]``, and scan_out nets with two drivers
     - listed under [[allow]] with their reasons, and the flow removes the tie cells that stitching leaves on
       ``scan_out``
   * - equiv, rtl
     - 32 slice ``scan_in`` pins differ; 485 registers undecided
     - the slices' scan inputs are held at 0 for the comparison, as the top's own are
   * - exceptions
     - one hold false path without a comment next to it
     - each hold false path has its own comment
   * - power, ir
     - power.macro_mw: fakeram_256x64 must be a macro of the layout
     - the specification's limits give the SRAM's power at the top, whose layout holds no SRAM (all 80 sit inside
       the slices); listed as open
   * - gatesim
     - reset_both from one random start: UPDATE_DROPPED read 0, expected 1
     - the testbench expectation fixed in commit 3d95c37, after this run's build
   * - levels
     - slice-run5 says FAIL
     - follows the slice's gatesim item

The structure, equivalence and rtl fixes were seen to pass in an ``--only structure,equiv,rtl`` run on a scratch
build of the fixed clock stage. The top holds about 25,000 hold buffers of its 82,961 placed cells. Most come from a
15 ps hold margin on the scan links and on registers fed from early-splitting clock branches, and lowering that margin
is the first lever for the next pass.

The top was then rebuilt with those fixes and checked with ``--only slack,structure,crossings,equiv,rtl,clocks,
electrical`` (top-fix2). Slack passed in every mode and corner (42 of 42 items), and so did structure, equiv, rtl and
electrical. Crossings still failed::

  fail reset/core_rst_n: core_rst_n to u_alloc.gen_port[0].slice_mask_q[0]: stage 1 of 2 must feed one flip-flop
  of its own clock and nothing else ... and 2785 more

Flat timing of the rebuilt top with each slice's parasitics (flat-2) gave func setup +0.046 ns at SS and hold
-0.003 ns at FF, on an ingress input port (``ing2_task[93]``), where the top's own run reads hold as met. In the
flat session the port budgets count from the mean arrival over the registers of both levels, not over the top's own.
The input delay's reference arrived at 331 ps on that path and the capturing register's clock at 391 ps.

The netlist of the top showed the cause of the crossing finding. ``ltr_reset_sync`` selected its output with
``test_mode ? rst_in_n : stage2``, and synthesis mapped that into one ``OA222x2`` cell::

  OA222x2 (A1 = ~test_mode path, A2 = ~core_rst_n, B1 = test_mode, B2 = stage2, C1 = ~core_rst_n, C2 = stage2)

The C term is the consensus of the other two. With ``test_mode`` at 0 the output follows ``stage2`` alone, but the
timer propagates constants cell by cell and keeps the arc from ``C1``, so ``core_rst_n`` reached every register
behind the synchronized reset in one cycle. The bypass is now an ``INVx1`` and an ``AO22x1`` that synthesis keeps
(commit 7535617, a change after the RTL freeze with this report as its reason). On the top rebuilt from it
(top-fix3, commit 05819a3), ``--only crossings`` passes 9 of 9 items, and flat timing (flat-3) gives func setup
+0.046 ns at SS and hold +0.010 ns at FF, shift hold +0.010 ns. The rebuilt top's own flow reports WNS +0.035 ns and
hold +0.010 ns, with 23,535 hold buffers, 18,026 of them on scan inputs (SI) of the chains.

Not run on the rebuilt top: the exceptions audit, gatesim, power, IR drop, DRC and LVS, which wait for the next whole
run.

Hold buffers
------------

Of the 23,254 hold buffers in the top rebuilt for top-fix3, 16,113 stood on scan inputs (SI) of the chains. Before
the tree, 8,100 of the 17,600 scan links already met hold by 5 to 15 ps, and the router's hold repair also padded
ends that met the margin. The flow now repairs functional paths with the 15 ps (clock stage) and 10 ps (after global
route) margins, the scan links with 5 ps, and only ends under the margin (commit 7134f59). The rebuilt top holds
10,018 hold buffers, with flow WNS +0.035 ns and hold +0.005 ns (top-fix4). The slice keeps its 25 ps margin and its
5,600 hold buffers.

Flat timing of the top with the new power grid (flat-4, commit 39a150b) gives func setup +0.046 ns at SS and hold
+0.005 ns at FF, and the same hold in shift.

