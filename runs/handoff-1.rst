Hand-off views (handoff-1)
==========================

``make -j2 handoff`` was run on commit edd9c34 with the routed databases of clean-3 (commit 4da1cd3, whose design,
constraints and layout scripts are those of edd9c34). From an empty ``build/handoff`` it wrote both levels' views,
copied them with the GDS, netlists, chain lists, pin orders and memory list into a folder per level, and timed the
top's Liberty against its routed ports. It took 31 s with the slice's corner views already current, and 1 min 47 s
at the commit before, where every view and both GDS merges were made afresh. Each of the top's corner sessions took
about 8 s and each mode session under 2 s.

The run held both final databases with make's ``-o``. The memory list now opens with two comment lines, and every
synthesis and layout stamp hashes the list, so make would otherwise have rebuilt both levels from synthesis on a
list whose macros are unchanged. A recomputation of every stamp differs from the stored one only in the list's
hash. The slice's corner views, written again by the changed views script, are byte for byte the views that the
top was laid out with. The GDS merges ran again because the merge script is newer than the last merge. A second
merge of the slice differs from the first only in the date fields of its cell headers, and the top's GDS has the
same size as before.

Top Liberty against the routed top
----------------------------------

For each interface the top's view session takes the port with the least routed slack, for setup and for hold, and
``scripts/view_timing.tcl`` times the same port on the top's Liberty in a wrapper with the same ports and
constraints. The port delays count from a reference register inside the top, whose clock arrives after the pin,
while the model counts from its clock pin. That arrival (offset) is taken out before the two slacks are compared.
SS, in ps, from ``build/handoff/reports/ltr_top_slow.timing.txt``::

  interface        check port                     routed      model     offset difference
  ingress_input    setup ing6_valid                 94.8      721.7      626.9        0.0
  ingress_input    hold  ing4_task[104]            -21.8     -565.4      543.6        0.0
  dispatch_output  setup disp19_task[69]           287.7     -275.0      561.8       -0.9
  dispatch_output  hold  disp8_task[24]             59.9      673.6      613.8       -0.0
  migration_input  setup mig_valid                 170.1      797.0      626.9       -0.0
  migration_input  hold  mig_update[16]             32.6     -511.1      543.6        0.0
  ring_input       setup ring_in_flit[63]         5046.1     5157.2      111.3       -0.1
  ring_output      hold  ring_out_flit[35]         105.3      210.5      105.2        0.0

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports compared
     - Difference, model less routed
     - ``core_clk`` offset, setup and hold
   * - SS
     - 16
     - -1.3 to 0.0 ps
     - 626.9 and 543.6 ps
   * - TT
     - 16
     - -1.0 to 0.0 ps
     - 468.7 and 407.8 ps
   * - FF
     - 16
     - -1.1 to 0.0 ps
     - 380.5 and 332.4 ps

The model is at most 1.3 ps pessimistic and nowhere optimistic by as much as 0.1 ps, at each corner, so the fast
model carries the fast corner's clock-to-output. The offsets are what the chip's clock must give the top's pin ahead
of the neighbouring registers for the budgets to hold.

The first pass of the top's view script read the constraints before the extraction, and its reference registers
then differed from those that sign-off picks with the parasitics loaded. Reading them after the extraction (commit
edd9c34) moved the routed figures by about 6 ps and left the Liberty the same, byte for byte.

.. list-table::
   :header-rows: 1

   * - ``ing4_task[104]`` hold at SS
     - Constraints before extraction
     - After
   * - routed slack
     - -27.9 ps
     - -21.8 ps
   * - offset
     - 537.5 ps
     - 543.6 ps
   * - model less routed
     - 0.0 ps
     - 0.0 ps

Ingress hold
------------

The views are written without the input driving cell, and without it the ingress inputs miss hold:
``ing4_task[104]`` by 21.8 ps at SS, by 12.3 ps at TT, and ``ing4_task[40]`` by 8.8 ps at FF. A session at SS with
the func constraints as sign-off reads them, ``BUFx2_ASAP7_75t_L`` included, gave the same port +13.7 ps, the driver
adding 22.4 ps at the pin::

  554.634  554.634   clock network delay (propagated)
   22.386  577.019 v ing4_task[104] (in)
   65.189  642.209 v rebuffer135/Y (BUFx3_ASAP7_75t_R)
           13.676   slack (MET)

The sign-off runs time hold with that driver and pass, so this is no miss of the layout, but a sender that drives
the ingress ports faster than the driver must keep its data that much longer. The integration notes say so.

Other lines
-----------

Scan chains traced from the final netlists, ``build/handoff/reports/ltr_top_chains.txt``::

  chain 5:  6995 flops, inverting, 1 lockup latches
  flops: 55962 in ltr_top, 55958 on 8 chains, 4 off scan by rule (*reset_sync.stage*)

The chains of the final netlists are those of the stitched placement, the testbench include of both traces being the
same. The top's Liberty session warns that the model leaves out the exceptions between the two clocks::

  [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

The view sessions leave ``scan_en`` free, as the layout does, so their timing report lists ``scan_en`` to
``u_ring_node.request_data[0]`` at -411.4 ps against the 1.111 ns bound between the clocks. The sign-off modes hold
``scan_en`` by case analysis and never time that path, and the models keep its arc for shift. The kit has one set
of RC rules, and the top's three SPEF files differ from each other only in the rounding of 149 to 163 coupling
values.

Not checked
-----------

The sign-off command did not read the delivered views: the LEF abstracts, the SDC of each mode and the netlists with
supply pins were not run through its macro, timing or LVS checks, and DRC and LVS were not run again on the merged
GDS. Flat timing was not rerun. The slice's Liberty was not timed against the slice's own layout. No compared path
passes through a memory, so no figure above rests on the memories' typical-only view, but the top's routed timing
takes each slice copy from the slice's Liberty, whose paths inside the slice use that view. ``make signoff`` does
not build the hand-off yet.
