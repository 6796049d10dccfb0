feeds-1: the slice chain feeds and the Liberty's input hold
============================================================

Run merge-1 left two checks failing at the top: the slew at one slice chain input (electrical) and the hold that the
top's Liberty asks at 20 inputs (``make check-liberty-input-hold``). This run changes the top's routing and its last
repair for both, and lays out the top again from its floorplan with the slice of merge-1 (``make gds-top``, 9 min 21
s on 8 threads). It was judged with ``signoff run signoff/ltr_top.toml --only slack,electrical`` (signoff 1.6d, 1,902
s) and the project's own checks listed below. The layouts were built from the working tree of commit 44d4f63 before
one comment in the flow was corrected; no whole sign-off was run on them.

Slew at ``slice_scan_in_19_buffer/A``
-------------------------------------

Each slice chain's input and output runs about 220 um on M7 over its slice, between a pin on the north edge and a
buffer in the strip under the slice, with no row on the way for a repeater. In merge-1's parasitics (sign-off's
SS extraction of the layouts of commit 33d5976) ``slice_scan_in[19]`` carried 40.8 fF against 22 to 26 fF on the
other inputs of slice 4. The router's own extraction of merge-1b showed why: 23.7 fF of its 40.75 fF of wire was
coupling to one net, ``slice_scan_out_17_from_buffer``, which the router had laid on the next M7 track over the whole
length. The constraints drive the input through a BUFx2, so the slew at the buffer reached 0.390 ns at SS in
sign-off (limit 0.32 ns).

Fix: the 64 feed nets (``slice_scan_in[*]`` and ``slice_scan_out[*]``, port to buffer) get a double-spacing rule
(``scan_feed``) before global routing, as the clock trunks do, so that the next track stays free. The router's
log: ``slice chain feeds with double spacing: 64``; the detailed route of the stage ended with no violation.

Router's timer, SS, on the routed top:

.. list-table::
   :header-rows: 1

   * - net
     - merge-1b
     - feeds-1
   * - ``slice_scan_in[19]``, wire capacitance
     - 40.75 fF
     - 25.03 fF
   * - ``slice_scan_in[19]``, slew at its buffer
     - 0.332 ns
     - 0.213 ns
   * - worst slew at any of the 32 input buffers
     - 0.332 ns (``[19]``)
     - 0.250 ns (``[4]``)

Sign-off's electrical check found no slew over its limit, and reported the pending row of this slew as one to
remove (``nothing fails under the pending row ltr_top:electrical:slew/*``). The row was removed.

Input hold in the top's Liberty
-------------------------------

The port budgets count an input's hold from 0 after the register whose clock arrival is nearest the mean. The top's
Liberty gives an input's hold requirement after the clock pin, and the chip meets it only if it is at most the
clock's shortest insertion delay, which comes earlier than the mean arrival. The routed hold repair aimed at 15 ps
against the mean, which left 104 arcs over the insertion in merge-1b, the worst ``ing4_valid`` at SS (404.1 ps
asked, 394.5 ps of insertion).

Fix, in the top's routed repair (the ECO stage) only: after the usual setup and hold repair, the constraints are
read again with every input's minimum delay moved 15 ps earlier (``LTR_SDC_INPUT_HOLD_OFFSET``, which only the flow
sets), hold is repaired once more to the same 15 ps margin, and the constraints are read back as sign-off reads
them. ``test_mode`` also reaches registers of the ring clock, so under the same setting it is timed against that
clock too. 15 ps is the worst excess of merge-1 (9.7 ps) and 5 ps for the gap between the router's extraction and
the views'. The repair found 1,118 ends under the margin and inserted 792 hold buffers.

``make check-liberty-input-hold`` on the views of this layout, least margin of the 1,084 hold arcs:

.. list-table::
   :header-rows: 1

   * - view
     - merge-1b
     - feeds-1
   * - SS
     - -9.7 ps (``ing4_valid``)
     - +8.1 ps (``disp16_credit``)
   * - TT
     - -4.6 ps (``ing4_valid``)
     - +12.1 ps (``disp16_credit``)
   * - FF
     - -4.0 ps (``scan_in[3]``)
     - +11.3 ps (``ing2_task[24]``)

A first layout without the ring-clock arc of ``test_mode`` left one arc at -0.5 ps at SS (``test_mode`` against
``ring_clk``), which the second layout, the one of this record, removed.

Cost
----

The added hold buffers also sit on setup paths. The flow's worst setup fell from +73 ps before the ECO stage to
+26.6 ps after it, at ``ing7_valid`` into ``u_ingress_7.ready_q``: two delay cells (an HB1 and an HB2, 55 and 53 ps
at SS) lie on that path, and at FF it then holds 69 ps of hold with the moved budget, so they were more than the
path needed. The hold repair was given a setup margin of 25 ps, which did not keep them off. Sign-off, worst slack in
ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, merge-1a
     - setup, feeds-1
     - hold, merge-1a
     - hold, feeds-1
   * - func SS
     - +0.0766
     - +0.0353 (``ing7_valid`` to ``u_ingress_7.ready_q``)
     - +0.0398
     - +0.0369
   * - func TT
     - +0.2012
     - +0.1789
     - +0.0229
     - +0.0240
   * - func FF
     - +0.2698
     - +0.2577
     - +0.0116
     - +0.0132
   * - shift SS
     - +0.5049
     - +0.4355
     - n/a
     - +0.0369
   * - shift FF
     - +0.7822
     - +0.7657
     - n/a
     - +0.0132

(merge-1a's shift hold was not copied into run merge-1, hence n/a.) Both modes stay above the
+20 ps setup and +5 ps hold aimed at. The cost at ``ing7_valid`` is listed among the weaknesses in the README.

Own checks on these layouts
---------------------------

Run one after another in the build of this record.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-input-hold``
     - passed (43 s)
   * - ``make check-clock-rule``
     - passed (34 s)
   * - ``make check-spares``
     - passed (22 s)
   * - ``make check-abstract``
     - passed (1 s)
   * - ``make check-test-controls``
     - passed (133 s)
   * - ``make flat-timing``
     - passed (120 s): func setup +45 ps and hold +37 ps at SS, hold +14 ps at FF; shift setup +428 ps at SS and
       hold +14 ps at FF; in shift ``core_clk`` may lead ``ring_clk`` by 0.242 ns at FF
   * - ``make check-scan-top``
     - passed (28 s)
   * - ``make check-scan-routed-top-full``
     - passed (939 s)
   * - ``make check-liberty-input-hold``
     - passed, see above
