clean-9-checks: hand-off and own checks on clean-9's layouts
============================================================

The integration notes gave release 1.1's figures in many places. This run measured them again on the layouts of
release 1.2's record run clean-9 (commit 4d603d3), with the make targets of commit 04276e9, whose flow and checks
are those of 4d603d3. The build was a copy of a complete build whose routed DEFs have the same sha256 as clean-9's
(``46b3659e...`` for the slice and ``5e777c0d...`` for the top), checked before the first target and after the last.
Its top stages were stamped with the uncommitted flow of run feeds-1, so every make call was given the layout stamps
as old files (``make -o``) and no layout stage ran again. The views, the hand-off reports and every check below were
written afresh, one target at a time.

``make handoff`` took 12 minutes, most of it in the two GDS merges and the views. Its reports
(``build/handoff/reports``) came out byte for byte the same as those of clean-9's own hand-off, and the result lines
of ``check-input-hold``, ``check-liberty-input-hold``, ``check-spares``, ``check-clock-rule``,
``check-test-controls`` and the capture timing are the same as clean-9's.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make handoff``
     - passed; abstracts ``PASS abstract ltr_slice: no difference``, ``PASS abstract ltr_top: 74 differences ...
       all expected``; 89 flops to mask in capture
     - 12 min
   * - ``make flat-timing``
     - passed; func setup +45 ps and hold +37 ps at SS, hold +14 ps at FF; shift setup +428 ps at SS
     - 128 s
   * - ``make port-latency``
     - passed
     - 30 s
   * - ``make check-input-hold``
     - passed, least 37.1 ps at ``ing2_task[24]`` at FF
     - 37 s
   * - ``make check-liberty-input-hold``
     - passed, least margin 8.1 ps at SS
     - 5 s
   * - ``make check-spares``
     - passed, 448 and 1,700 spares
     - 26 s
   * - ``make check-test-controls``
     - passed, every arc of the views within 0.1 ps of the timer
     - 148 s
   * - ``make check-scan-top``
     - passed, ``SCAN PASS after 1725 shift cycles``
     - 35 s
   * - ``make check-clock-rule``
     - passed, 98.5% (slice) and 99.6% (top) of the ruled wire drawn at the rule
     - 41 s
   * - ``make check-abstract``
     - passed
     - 2 s
   * - ``make check-targets-slice``
     - passed, signals up to M6
     - 2 s
   * - ``make check-targets-top``
     - failed, see below
     - 5 s
   * - ``make check-power-sources``
     - passed, 792 points of each net
     - 1 s

Lines of the capture timing at SS::

  capture timing ltr_top slow: from core_clk, 36 endpoints, worst hold 426.3 ps
  capture timing ltr_top slow: from ring_clk, 89 endpoints, worst hold -269.4 ps
  capture timing ltr_top slow: 60 flops to mask (setup under 20.0 ps or hold under 5.0 ps), written to ...

At FF all 89 ring-to-core endpoints miss hold, by up to 186.5 ps, and 968 of 953,063 pins are observed only at the
89 flops of the mask.

Three figures have no make target. The SPEF files of each level were compared net by net against the slow corner's
with a short script (total capacitance and the text of each net). Every net has the same total capacitance, except
one net of the top whose TT figure differs in the ninth digit, and the node lists differ in 15 of the slice's 22,228
nets at TT and FF and in 20 (TT) and 23 (FF) of the top's 66,752. The clock rule's share of the south strip came
from the check's own script with ``--strip 45.9``, the top edge of the strip (153 ruled nets, 4,130 um). The decap
figures are the routing stage's ``reports/decaps.txt`` of each level, whose cell counts the final DEFs confirm
(1,222 and 9,758).

The memory-pin table of the integration notes comes from clean-9's own ``make memory-pins-slice``, because that
target reads sign-off's reports, which this build does not have.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - clean-9
   * - top ``core_clk`` insertion at SS, at zero transition
     - 418.5 to 525.9 ps
     - 402.6 to 489.4 ps
   * - reference register, ``core_clk`` late at SS
     - 527.9 ps
     - 493.5 ps
   * - flat latest register and skew at SS
     - 586.2 and 94.8 ps
     - 529.2 and 70.9 ps
   * - least input hold without a driver
     - 30.0 ps
     - 37.1 ps
   * - least Liberty input hold margin at SS
     - 1.6 ps
     - 8.1 ps
   * - worst ring-to-core capture hold at SS
     - -306.0 ps
     - -269.4 ps
   * - ``scan_en`` setup to ``core_clk`` at the top, SS
     - 1,153.6 ps
     - 1,028.3 ps
   * - decap cells, slice and top
     - 1,177 and 9,433
     - 1,222 and 9,758
   * - clock nets with the trunk rule, top
     - 836
     - 808

Failed
------

``make check-targets-top`` fails on clean-9's layouts, and ``make signoff`` runs it::

  FAIL pins north:u_slice_0         0 off, 7 unordered limit all 8 in file order

It fails the same way over each of the eight slices. The pins are in file order on the layout (``slice_scan_in[0]``
at x = 9.888 um to ``slice_scan_out[3]`` at 61.632 um over slice 0). The check picks the axis from the edge name,
and the edge names with a slice (``north:u_slice_0``) match none of its cases, so it compares stale positions. Every
other line of the check passed, the top's signals up to M7 among them. Commit 198fca5 mends the check: such an edge
now takes its side from the name and checks each pin within the instance's span, and an unknown side or instance
fails. On the same layouts ``make check-targets-top`` then passed with all eight slice groups in order, and ``make
check-targets-cases`` saw it fail on a copy of the top's DEF with ``slice_scan_in[0]`` moved off slice 0 (``FAIL
pins north:u_slice_0 1 off, 1 unordered``).

Not run: ``make check-levels``, which needs sign-off's reports, the IR cases and ``make memory-pins-slice``.
