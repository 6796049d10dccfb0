clean-10: release run of release 1.2
====================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 0724799, with build/ a link to an empty folder,
signoff 1.6d, and nothing else running on the machine. It started at 04:35 and ended 3 h 59 min later. Both levels
were built again from synthesis. Every DEF of both levels, from the floorplan to the final one, has the same sha256
as in the record run clean-9 (the final DEFs ``46b3659e...`` for the slice and ``5e777c0d...`` for the top), so the
layouts that were signed off are clean-9's.

::

  PASS layout-slice (576 s)
  PASS signoff-slice (816 s)
  PASS layout-top (623 s)
  PASS power-sources (2 s)
  PASS signoff-top (12186 s)
  PASS input-hold, handoff, liberty-input-hold, spares, clock-rule, memory-pins, shape, floorplan-slice,
       scan-slice, scan-top, scan-routed, scan-routed-slow, scan-routed-top-full, scan-routed-top-full-slow,
       test-controls, xprop
  FAIL workload-depths (428 s)
  PASS worst-paths (2 s)
  PASS targets (117 s)
  23 passed, 1 failed

Verdicts
--------

The slice gave ``SIGNOFF PASS ltr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its
record check passed all 35 items, so every recorded figure equals the one in runs/signoff.csv, which holds clean-9's.

The top gave ``SIGNOFF PASS ltr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Its record check
passed all 37 items. The slow checks ended at (seconds from the start of the top's sign-off)::

  PASS  lvs          7 of 7 items passed, 1449 s
  PASS  drc          3 of 3 items passed, 3370 s
  PASS  ir           2 of 2 items passed, 4164 s
  PASS  exceptions   3 of 3 items passed, 10817 s
  PASS  clocks       16 of 16 items passed, 10818 s
  PASS  constrained  19 of 19 items passed, 10819 s
  PASS  sdc          23 of 23 items passed, 10824 s
  PASS  routing      6 of 6 items passed, 12172 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The routing check's tiles began once the four constraint audits had ended, and the machine had about 20 GB free while
they ran. The note on the routing check means that the double-spacing rule of the clock trunks and the slice chain
feeds was not judged by the sign-off command. The project's own ``make check-clock-rule`` (step clock-rule, passed)
checks that the clock trunk nets carry their rule; no check of the project measures the spacing that the chain feeds
were given.

The one failing step, ``workload-depths``, is the listed depth-4 workload of ``signoff/pending``::

  depth  4: 6858 tasks and 72 updates per 1000 cycles, 7002 slots
  depth  8: 7846 tasks and 72 updates per 1000 cycles, 7990 slots
  depth 12: 7855 tasks and 72 updates per 1000 cycles, 7999 slots

Release 1.2 is therefore commit 0724799, signed off at both levels.

Figures
-------

Sign-off figures of both levels equal clean-9's (the record checks above); see the run record of clean-9 for the
table per mode and corner. From the sign-off reports of this run: slice setup +35.06 ps (SS) and hold +5.96 ps (FF),
21,638 timed end points, 16,489 synthesized cells, power 62.58 mW; top setup +35.35 ps (SS) and hold +13.20 ps (FF),
81,412 timed end points, 44,531 synthesized cells, power 525.59 mW, IR drop 1.91% (VDD, TT).

From the project's own steps of this run:

- ``make check-targets``: flat func setup +0.045 ns and hold +0.037 ns at SS, hold +0.014 ns at FF; flat shift setup
  +0.428 ns at SS, hold +0.014 ns at FF; the lockup link out of the latch in shift, setup +5.140 ns and hold +4.683 ns
  at SS, hold +4.783 ns at FF; ``core_clk`` may lead ``ring_clk`` by 0.242 ns in shift at FF; slice utilization
  54.3% at the floorplan and 62.8% routed; SLVT share 16.2% (slice) and 9.0% (top); channels 11.88 um; outline
  2.51:1; IR drop of both levels 2.14%.
- ``make check-input-hold``: every top input meets hold without a driving cell, least +37.1 ps (``ing2_task[24]``,
  FF).
- ``make check-liberty-input-hold``: least margins 8.1 ps (SS, ``disp16_credit``), 12.1 ps (TT, ``disp16_credit``)
  and 11.3 ps (FF, ``ing2_task[24]``).
- decap cells from the routing stage's report: 1,222 cells, 169.2 um2, 2.5 pF in the slice; 9,758 cells, 1,627.1
  um2, 25 pF in the top.

Not run here: the IR cases of the bump lattice (``make ir-case-*``), which stand from clean-9's layouts, the same as
these; and CI, which runs apart from the sign-off.
