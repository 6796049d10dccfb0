clean-11: record run of the ring node's core-reset mend
=======================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 685b1bc, with build/ a link to an empty folder,
signoff 1.6d. It started at 16:09 and ended 4 h 53 min later. Both levels were built again from synthesis by the flow of release
1.2, unchanged. The ring node's mend adds a flop and a few gates to the top, whose synthesis gave 44,517 cells
(44,531 in release 1.2). The slice's DEFs have the same sha256 as release 1.2's (final ``46b3659e...``); the top's
final DEF is new (``bd76981d...``), and a layout of the same commit in another build gave the same sha256.

::

  PASS layout-slice (420 s)
  PASS signoff-slice (653 s)
  PASS layout-top (532 s)
  PASS power-sources (2 s)
  PASS signoff-top (15900 s)
  PASS input-hold, handoff, liberty-input-hold, spares, clock-rule, memory-pins, shape, floorplan-slice,
       scan-slice, scan-top, scan-routed, scan-routed-slow, scan-routed-top-full, scan-routed-top-full-slow,
       test-controls, xprop
  FAIL workload-depths (489 s)
  PASS worst-paths (1 s)
  PASS targets (78 s)
  23 passed, 1 failed

While the top's sign-off ran, other work shared the machine for about an hour and a half: the simulator's bench,
coverage, gate-level and mutants checks of both levels with the new testbench (``signoff run --only``, 4 cores),
CI in another clone, and a timing preview of the same top layout (stopped after its slack check passed). The two
single-threaded constraint audits therefore took longer than in clean-10.

Verdicts
--------

The slice gave ``SIGNOFF PASS ltr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, with every figure equal to release 1.2's. Under --record the record check writes the figures and compares
none.

The top gave ``SIGNOFF PASS ltr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. Its
record check wrote 35 figures. The slow checks ended at (seconds from the start of the top's sign-off)::

  PASS  lvs          7 of 7 items passed, 1894 s
  PASS  drc          3 of 3 items passed, 3348 s
  PASS  exceptions   3 of 3 items passed, 13483 s
  PASS  clocks       16 of 16 items passed, 13484 s
  PASS  constrained  19 of 19 items passed, 13485 s
  PASS  sdc          23 of 23 items passed, 13493 s
  PASS  power        4 of 4 items passed, 13511 s
  PASS  ir           2 of 2 items passed, 14402 s
  PASS  routing      6 of 6 items passed, 15891 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The power, IR and routing checks began only once the two constraint audits had ended.

The mutants check at the top caught 28 of 30 over all modules and 20 of 20 in control logic with the testbench of
685b1bc. Survivor 17 is in the mend's own logic, and the testbench of 4af9b10 catches it (run mutants-top-2, see the
mutants record). Survivor 23 cannot be seen at the ports after a reset.

The failing step ``workload-depths`` is the listed depth-4 workload::

  depth  4: 6858 tasks and 72 updates per 1000 cycles, 7002 slots
  depth  8: 7846 tasks and 72 updates per 1000 cycles, 7990 slots
  depth 12: 7855 tasks and 72 updates per 1000 cycles, 7999 slots

The step workload-random (``make bench-random-rate``) came with commit 0eec08f and is not part of this run.

Figures
-------

Sign-off slack of the top in ps, against release 1.2 (clean-9):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (clean-9)
     - clean-11
   * - setup, func SS / TT / FF
     - +35.3 / +178.9 / +257.7
     - +43.5 / +189.9 / +271.1
   * - hold, func SS / TT / FF
     - +36.9 / +24.0 / +13.2
     - +36.6 / +23.1 / +13.6
   * - setup, shift SS / TT / FF
     - +435.5 / +649.5 / +765.7
     - +550.4 / +728.6 / +817.9
   * - hold, shift SS / TT / FF
     - +36.9 / +24.0 / +13.2
     - +36.6 / +23.1 / +13.6
   * - synthesized / placed cells
     - 44,531 / 63,251
     - 44,509 / 64,148
   * - power on the workload, TT
     - 525.59 mW
     - 525.81 mW
   * - IR drop, VDD / VSS, TT
     - 1.91% / 1.77%
     - 1.91% / 1.77%
   * - mutants caught, default draw
     - 29 of 30
     - 28 of 30

The slice's figures equal release 1.2's: setup +35.06 ps (SS), hold +5.96 ps (FF), 21,758 placed cells, 62.58 mW.

From the project's own steps of this run:

- ``make check-input-hold``: every top input meets hold without a driving cell, least +38.3 ps (``ing5_valid``, FF).
- ``make check-liberty-input-hold``: least margins 15.5 ps (SS, ``ing5_task[3]``), 22.2 ps (TT, ``ing5_task[3]``)
  and 20.9 ps (FF, ``ing5_valid``).
- ``make check-spares``: the top holds 1,703 spare cells in 124 clusters (91 with a flop), every unused input tied.
- decap cells from the routing stage's report: 10,127 cells, 1,636.8 um2, 25 pF in the top.
- ``make check-targets``: flat func setup +0.047 ns and hold +0.037 ns at SS, hold +0.013 ns at FF; flat shift setup
  +0.539 ns at SS, hold +0.013 ns at FF; the lockup link out of the latch in shift, setup +5.162 ns and hold +4.660 ns
  at SS, hold +4.791 ns at FF; ``core_clk`` may lead ``ring_clk`` by 0.236 ns in shift at FF; SLVT share 16.2%
  (slice) and 8.4% (top); channels 11.88 um; outline 2.51:1; IR drop of both levels 2.14%.

Not run here: the IR cases of the bump lattice (``make ir-case-*``), which stand from release 1.2's layouts only.
