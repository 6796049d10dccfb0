clean-9: record run of release 1.2
==================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 4d603d3, with build/ a link to an empty folder,
signoff 1.6d. It started at 22:12 and ended 4 h 36 min later. Both levels were built again from synthesis. The routed
DEFs of both levels have the same sha256 as those of run feeds-1 (``46b3659e...`` for the slice and ``5e777c0d...``
for the top), so every figure measured on feeds-1's layouts holds for these.

::

  PASS layout-slice (637 s)
  PASS signoff-slice (881 s)
  PASS layout-top (760 s)
  PASS power-sources (3 s)
  FAIL signoff-top (14289 s)
  PASS input-hold, handoff, liberty-input-hold, spares, clock-rule, memory-pins, shape, floorplan-slice,
       scan-slice, scan-top, scan-routed, scan-routed-slow, scan-routed-top-full, scan-routed-top-full-slow,
       test-controls, xprop
  FAIL workload-depths (532 s)
  PASS worst-paths
  FAIL targets
  21 passed, 3 failed

Verdicts
--------

The slice gave ``SIGNOFF PASS ltr_slice: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not
applicable). The record check wrote its 33 figures to runs/signoff.csv.

The top gave ``SIGNOFF FAIL ltr_top (not signed off): 28 passed; failed: routing``. The routing check did not reach a
verdict::

  ERROR routing      5 of 6 items passed, 14276 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 109 STEP 2428 ;; see .../routing/tile17-2.log

The kernel's log shows the out-of-memory killer ending an ``openroad.bin`` of 12.0 GB at that time. Beside the
sign-off, four of the IR cases of the bump lattice (``make ir-case-*``, 4 jobs each) were running in another build
on the same machine, started to use the cores that the two single-threaded audits left idle, and together they took
the memory that the routing check's tile needed. The crash is therefore a fault of how the machine was loaded, not a
finding on the layout, and it is not a pass. Every other check of the top passed, the four constraint audits
included (exceptions 13,892 s, clocks, constrained and sdc about 13,900 s, patience 3), as did DRC (4,088 s), LVS and
the IR check (VDD 1.91%, VSS 1.77% at TT). The record check wrote the top's 35 figures to runs/signoff.csv.

The routing check was then run alone on the same layouts, with nothing else running beside it (``signoff run
signoff/ltr_top.toml --only routing --out build/signoff-try/routing-9``, 1,619 s)::

  PASS  routing      6 of 6 items passed, 1619 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

So every check of the top's sign-off has passed on clean-9's layouts, in two runs. This is not a SIGNOFF PASS of one
run, which the release run has to give.

The failing step ``workload-depths`` is the listed depth-4 workload (6,858 tasks per 1,000 cycles against 7,950).
The step ``targets`` failed in ``check-targets-top`` on the pin groups over the slices, a fault of the check that
commit 198fca5 mends (run clean-9-checks). With that commit, ``make check-targets`` passed in clean-9's build on the
same layouts and reports.

Figures
-------

Sign-off slack in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - slice, func
     - +35.1
     - +90.7
     - +123.4
     - +8.0
     - +10.2
     - +6.0
   * - slice, shift
     - +2,702.1
     - +2,757.7
     - +2,790.4
     - +8.0
     - +10.2
     - +6.0
   * - top, func
     - +35.3
     - +178.9
     - +257.7
     - +36.9
     - +24.0
     - +13.2
   * - top, shift
     - +435.5
     - +649.5
     - +765.7
     - +36.9
     - +24.0
     - +13.2

The worst setup of the slice is at its input registers (``in_task[35]``), of the top at ``ing7_valid`` into
``u_ingress_7.ready_q``. The worst hold of the slice at FF is ``in_task[65]`` into ``input_task[65]``.

Other figures of the reports: slice 21,758 placed and 16,489 synthesized cells, cell area 3,575.0 um2, wire
284,606 um, power 62.58 mW on the workload at TT, IR drop 0.24%; top 63,251 placed and 44,531 synthesized cells,
cell area 11,437.8 um2, wire 1,082,680 um, power 525.59 mW at TT, 81,412 timed end points. All levels: 63,251 +
8 x 21,758 = 237,315 placed cells. ``make check-targets``: flat IR drop of both levels 2.14%.

IR cases
--------

The IR cases of the bump lattice were run on feeds-1's layouts in the working build (``make ir-case-CASE``), which
equal clean-9's. The nominal case at TT is clean-9's own IR check. The cases x, y and xy at TT were stopped once to
free the memory for the routing check, and then run again after it. All 12 cases are within the top's 2.5%.

.. list-table::
   :header-rows: 1

   * - Case
     - SS, VDD / VSS
     - TT, VDD / VSS
     - FF, VDD / VSS
   * - nominal
     - 2.31% / 2.15%
     - 1.91% / 1.77%
     - 1.63% / 1.51%
   * - x
     - 2.15% / 2.08%
     - 1.77% / 1.71%
     - 1.51% / 1.46%
   * - y
     - 2.31% / 2.13%
     - 1.91% / 1.75%
     - 1.63% / 1.50%
   * - xy
     - 2.15% / 2.05%
     - 1.77% / 1.69%
     - 1.51% / 1.44%

The top draws 513.0 mW at SS, 525.6 mW at TT and 548.9 mW at FF in these runs.
