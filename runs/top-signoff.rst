Top sign-off
============

The first whole run of ``signoff run signoff/ltr_top.toml`` (top-run1) took 1 h 59 min and 19 GB at its peak, on
the routed top of commit d6cf785 with the slice's views of slice-run5. Most of the time went into the timing audit of
the exceptions, because the two clocks (1.111 ns and 10 ns) have no common period. Nineteen checks passed, DRC, LVS,
routing, clocks, electrical, sdc and constrained among them.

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
     - not understood yet: these registers take the synchronized reset in the RTL like every other register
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

Every top register takes the synchronized reset in the RTL. The search seems to follow the raw reset through the
synchronizer's asynchronous clear to every register, and the cause has not been found yet. Flat timing of the rebuilt
top with each slice's parasitics (flat-2) gives func setup +0.046 ns at SS and hold -0.003 ns at FF, on an ingress
input port (``ing2_task[93]``), where the top's own run reads hold as met.

Not run on the rebuilt top: the exceptions audit, gatesim, power, IR drop, DRC and LVS.
