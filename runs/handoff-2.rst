Hand-off views (handoff-2)
==========================

The hand-off step of clean-4 stopped at the scan chain list, because the trace did not know the ``CKINVDCx16`` pair
that slew repair had put in front of the routed slice's ``scan_out[0]``. Commit 5538386 counts clock inverters as
inverters. ``make handoff`` was then run on commit 1d39768 in a second checkout, whose routed DEF, SPEF and netlist of
each level equal those of clean-4 byte for byte (compared with ``cmp``). The delivered netlists equal clean-4's final
netlists as well. The run wrote both levels' views, listed the chains and timed the top's Liberty against its routed
ports in 1 min 7 s, with the slice's slow and fast views already current. Each of the top's corner sessions took 8
to 10 s and each mode session under 2 s.

Top Liberty against the routed top
----------------------------------

The comparison is the one of handoff-1. For each interface the port with the least routed slack, for setup and for
hold, is timed again on the top's Liberty, and the reference register's clock arrival (offset) is taken out before
the two slacks are compared. Lines of the SS table from the log, in ps::

  view timing interface        check port                     routed      model     offset difference
  view timing ingress_input    setup ing6_valid                 94.2      694.3      600.1       -0.0
  view timing ingress_input    hold  ing5_task[82]             -16.1     -535.7      519.5       -0.0
  view timing dispatch_output  setup disp31_task[73]           285.6     -247.9      532.6       -0.9
  view timing dispatch_output  hold  disp20_task[24]            59.5      646.0      587.1       -0.5
  view timing migration_ready  setup mig_ready                 196.0     -351.6      546.2       -1.4
  view timing ring_input       setup ring_in_flit[63]         4986.2     5068.0       82.1       -0.3
  view timing ring_input       hold  ring_in_flit[62]           24.6      -44.9       69.5       -0.0
  view timing: 16 ports compared

.. list-table::
   :header-rows: 1

   * - Corner
     - Difference, model less routed, handoff-1
     - handoff-2
     - ``core_clk`` offset, setup and hold, handoff-1
     - handoff-2
     - ``ring_clk`` offset, setup and hold, handoff-2
   * - SS
     - -1.3 to 0.0 ps
     - -1.4 to 0.0 ps
     - 626.9 and 543.6 ps
     - 600.1 and 519.5 ps
     - 82.1 and 69.5 ps
   * - TT
     - -1.0 to 0.0 ps
     - -0.8 to 0.0 ps
     - 468.7 and 407.8 ps
     - 449.2 and 389.9 ps
     - 62.7 and 53.5 ps
   * - FF
     - -1.1 to 0.0 ps
     - -1.0 to 0.0 ps
     - 380.5 and 332.4 ps
     - 363.1 and 318.1 ps
     - 51.6 and 44.5 ps

The model is still at most 1.4 ps pessimistic and nowhere optimistic by as much as 0.1 ps. The ``core_clk``
reference is clocked 14 to 27 ps earlier than on the layout of clean-3. The ``ring_clk`` offsets at SS are 82.1 and
69.5 ps, where clean-4 gives 107 ps as the mean arrival at the ring's port registers. Which register sign-off picks
as the ring's reference was not looked into, and the ring's 4 ns budgets leave room for either figure. The reference
arrival table of the integration notes, section Port budgets, now gives these offsets.

Ingress hold
------------

The views are written without the input driving cell, and without it the ingress inputs still miss hold. The miss
is smaller than in handoff-1 at SS and TT and 0.4 ps larger at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - handoff-1
     - handoff-2
   * - SS
     - ``ing4_task[104]``, -21.8 ps
     - ``ing5_task[82]``, -16.1 ps
   * - TT
     - ``ing4_task[104]``, -12.3 ps
     - ``ing4_task[31]``, -10.1 ps
   * - FF
     - ``ing4_task[40]``, -8.8 ps
     - ``ing4_task[31]``, -9.2 ps

With ``BUFx2_ASAP7_75t_L`` as the constraints give it, the same port is the worst hold path of the top's sign-off at
SS in clean-4::

  hold/func/SS 0.020125 ns (at least 0), ing5_task[82] to u_ingress_5.gen_skid[0].task_q[82]$_DFF_P_/D

The separate session of handoff-1 that timed the port with the driver in the router's timer was not repeated.

Scan chains
-----------

From ``build/handoff/reports/ltr_slice_chains.txt`` and ``ltr_top_chains.txt``::

  chain 0:  1198 flops, not inverting, 0 lockup latches
  flops: 4792 in ltr_slice, 4792 on 4 chains, 0 off scan by rule (*reset_sync.stage*)
  chain 5:  6995 flops, inverting, 1 lockup latches
  flops: 55962 in ltr_top, 55958 on 8 chains, 4 off scan by rule (*reset_sync.stage*)

Every chain has the length and inversion of handoff-1. The order is new, because the chains are now stitched one
clock gate at a time (commit 88b481e). Each slice chain holds the same 1,198 flops as before, and at most two of them
sit at their old place. Each top chain's own strip of about 2,200 flops shares 1,904 to 2,071 of them with
handoff-1's, as the strips are cut by position from a new placement. Over all chains the same 55,958 flops and the
lockup latch are on scan. The lengths in the integration notes are unchanged, and their source is now handoff-2.

Other lines
-----------

The three SPEF files of a level give every net the same total capacitance. Set against SS, they differ inside 20
(TT) and 24 (FF) of the top's 65,176 nets and inside 9 and 15 of the slice's 21,996, in how the nodes are numbered
and the coupling is split. The top's view sessions warn again that the model leaves out the path exceptions between
the two clocks.

Not checked
-----------

As in handoff-1, the sign-off command did not read the delivered views: the LEF abstracts, the SDC of each mode and
the netlists with supply pins were not run through its macro, timing or LVS checks, and DRC and LVS were not run on
the delivered GDS files, which have the sizes of clean-4's but were not compared further. The slice's Liberty was not
timed against the slice's own layout. Flat timing was not rerun, and its figures are clean-4's. The release run on commit 1d39768 had not finished when this record was
written, and none of its figures is used here.
