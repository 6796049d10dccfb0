make signoff from a clean checkout
==================================

``make signoff`` was run from a fresh clone, with ``build/`` a link to an empty folder, and
``SIGNOFF_ARGS=--record``. It builds both levels to GDS, runs the sign-off command on the slice and then on the top,
and runs the project's own checks.

clean-1 (commit 5dd470a)
------------------------

The slice was laid out in 197 s and signed off in 526 s::

  SIGNOFF PASS ltr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rebuilt slice and top had the same DEF files as the working build. The top's whole run passed 20 checks, DRC,
LVS, slack in every mode and corner, crossings, gatesim and mutants among them, and failed electrical::

  FAIL  electrical   12 of 13 items passed, 1412 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: ing3_valid, ing5_valid

Setup repair at the clock stage had taken out the input buffers of those two ports. The run was stopped after
24 minutes, before routing, clocks, the exceptions audit, power and record had reported, so that a clean run could
be made on the fix. The flow now keeps every buffer on a port's net once the ports are buffered (commit 87e0b2a).
On the rebuilt top, ``--only slack,electrical`` (top-fix5) passes both::

  PASS  electrical   13 of 13 items passed, 946 s
  PASS  slack        42 of 42 items passed, 947 s
  figures: period_ns=1.111 setup_slack_ns=0.028917 hold_slack_ns=0.000839

The hold slack of 0.8 ps is on a scan link, ``u_ingress_7.gen_entry[5].data_q[2]`` to the scan input of
``u_ingress_6.gen_skid[0].task_q[36]``, which the flow repaired to its 5 ps scan margin.

clean-2 (commit 87e0b2a)
------------------------

The second clean run took 2 h 25 min, of which the top's sign-off took 2 h 9 min (the routing check 7,707 s and the
exceptions audit about 7,200 s, side by side), with 18 GB in its largest process. Its rebuilt slice and top had the
same DEF files as the working build. Each level's sign-off ran with ``--record``, which wrote ``runs/signoff.csv``,
the top's rows for the first time. The steps of ``make signoff``::

  PASS layout-slice (154 s)
  PASS signoff-slice (365 s)
  PASS layout-top (272 s)
  PASS power-sources (1 s)
  FAIL signoff-top (7717 s)
  PASS shape, floorplan-slice, scan-slice, scan-top, xprop
  FAIL ir-top (0 s)
  FAIL targets (38 s)
  FAIL workload-depths (94 s)
  9 passed, 4 failed

The sign-off verdicts::

  SIGNOFF PASS ltr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN ltr_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt,
  faults, record
  figures (top): setup_slack_ns=0.028917 hold_slack_ns=0.000839 placed_cells=66901 cell_area_um2=11651
  clock_skew_ns=0.0259 port_skew_ns=0.0133 clock_latency_ns=0.601 router_violations=0 drc_violations=0
  sustained_slots_per_kcycle=7999

Power and ir stopped as their ``tool:`` rows in signoff/pending say::

  error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The own IR check failed because a clean build copies only the slow and fast slice views to the top, and the check
reads the typical one::

  FAIL IR drop ltr_top: typical view of ltr_slice missing: build/pnr/ltr_top/slice/ltr_slice_typical.lib

The targets check then had no top figure for the sum of the levels' drops. The check now depends on the typical
view (commit cfa631a). Rerun in the same checkout after that fix, both pass::

  PASS IR drop ltr_top: VDD 1.92%, VSS 1.66%, limit 2.5% of 0.7 V, 8 copies of ltr_slice at 62.7447 mW,
  82.3 mW in the top's cells
  ok   IR drop of both levels       2.17%          limit 3%

The workload at ``INGRESS_FIFO_DEPTH`` = 4 misses the rate, as listed (6,858 tasks and 72 updates per 1,000 cycles);
at 12 it passes. The targets check's other lines on this build: slice utilization 53.9% at the floorplan and 68.4%
routed, SLVT 13.9% (slice) and 8.9% (top), channels 11.83 um, outline 2.51:1, signals up to M6 and M7, pins in
file order on both edges, clock offset between the levels -23.5 ps (SS) and -3.7 ps (FF) against 55.6 ps.

.. image:: ../doc/images/top.png
   :alt: routed top, eight slices in a row around the central logic region, south strip below

The routed top of clean-2, drawn by OpenROAD in ``make gds-top`` and reduced by ``make pictures``.

clean-3 (commit 4da1cd3)
------------------------

The third clean run was made on commit 4da1cd3, which has the same design, constraints and flow as clean-2 and the
fix of the IR check's make dependency (commit cfa631a), with signoff 1.6d. It took 2 h 1 min, of which the top's
sign-off took 1 h 45 min (the routing check 6,261 s and the exceptions audit 5,696 s, side by side). Each level's
sign-off ran with ``--record``; the rewritten ``runs/signoff.csv`` is byte for byte the one of clean-2, and every
figure below is the same as clean-2's. The steps of ``make signoff``::

  PASS layout-slice (143 s)
  PASS signoff-slice (398 s)
  PASS layout-top (226 s)
  PASS power-sources (0 s)
  FAIL signoff-top (6274 s)
  PASS shape (34 s)
  PASS floorplan-slice (0 s)
  PASS scan-slice (2 s)
  PASS scan-top (13 s)
  PASS xprop (0 s)
  PASS ir-top (10 s)
  PASS targets (44 s)
  FAIL workload-depths (123 s)
  11 passed, 2 failed

The sign-off verdicts::

  SIGNOFF PASS ltr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN ltr_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt,
  faults, record

The top's power and ir items were run again with signoff 1.6d and stop as before::

  OPEN  power        0 of 1 items passed, 1305 s
        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The own checks on this build::

  PASS IR drop ltr_top: VDD 1.92%, VSS 1.66%, limit 2.5% of 0.7 V, 8 copies of ltr_slice at 62.7447 mW,
  82.3 mW in the top's cells
  ok   IR drop of both levels       2.17%          limit 3%
  flat func slow (extracted): setup 0.009 ns, hold 0.001 ns, 55873 registers
  flat func fast (extracted): setup 0.269 ns, hold 0.005 ns, 55873 registers
  flat shift slow (extracted): setup 0.362 ns, hold 0.001 ns, 55873 registers
  flat shift fast (extracted): setup 0.746 ns, hold 0.005 ns, 55873 registers
  ok   clock level offset slow      -23.5 ps       limit 55.6 ps
  ok   clock level offset fast      -3.7 ps        limit 55.6 ps

The workload at ``INGRESS_FIFO_DEPTH`` = 4 misses the rate, as listed in signoff/pending; it is the only failure of
``make signoff`` besides the top's OPEN verdict.

clean-4 (commit 1ec2049)
------------------------

The fourth clean run judged the layouts of the new hold repair (run hold-1) with the locked limits that give the
top no memory power and both levels a die-area goal. It took 1 h 56 min with signoff 1.6d, of which the top's
sign-off took 1 h 41 min. Both levels were rebuilt from synthesis, and their netlists equal those of the working
build byte for byte. The steps of ``make signoff``::

  PASS layout-slice (133 s)
  PASS signoff-slice (288 s)
  PASS layout-top (249 s)
  PASS power-sources (1 s)
  PASS signoff-top (6067 s)
  FAIL handoff (2 s)
  PASS worst-paths, shape, floorplan-slice, scan-slice, scan-top, xprop, targets
  FAIL workload-depths (110 s)
  12 passed, 2 failed

The sign-off verdicts::

  SIGNOFF PASS ltr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ltr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  ir           2 of 2 items passed, 5606 s
  figures (top): setup_slack_ns=0.050585 hold_slack_ns=0.00382 power_mw=524.78 cell_area_um2=11113

The hand-off step stopped at its scan chain list, which traced the routed slice's ``scan_out[0]`` to a
``CKINVDCx16`` pair that slew repair had put there and that the trace did not know as an inverter::

  FAIL chain 0: ltr_slice: the chain behind scan_out[0] meets rebuffer3139 (CKINVDCx16_ASAP7_75t_R) at pin Y

The pair does not invert, so the chain is whole, but its list could not be written. The shift simulation of
``make check-scan-slice`` runs on the stitched netlist from before the clock tree, where the pair does not yet
exist. The trace now takes clock
inverters as inverters (commit 5538386), and on the netlists of clean-4 it finds 4,792 flops on the slice's four
chains. The layouts of commit 1d39768 are those of clean-4, and ``make handoff`` on them passes (run handoff-2).
The workload at ``INGRESS_FIFO_DEPTH`` = 4 misses the rate, as listed in signoff/pending.

The own checks on this build::

  info IR drop slice                0.25%          from the sign-off report build/signoff/ltr_slice/report.json
  info IR drop top                  2.21%          from the sign-off report build/signoff/ltr_top/report.json
  ok   IR drop of both levels       2.46%          limit 3%
  flat func slow (extracted): setup 0.037 ns, hold 0.008 ns, 55873 registers
  flat func fast (extracted): setup 0.279 ns, hold 0.003 ns, 55873 registers
  flat shift slow (extracted): setup 0.399 ns, hold 0.008 ns, 55873 registers
  flat shift fast (extracted): setup 0.741 ns, hold 0.003 ns, 55873 registers
  ok   clock level offset slow      -21.5 ps       limit 55.6 ps
  ok   clock level offset fast      -8.4 ps        limit 55.6 ps

clean-5 (commit 1d39768), the release run
-----------------------------------------

Commit 1d39768 carries the layouts of clean-4 with the chain trace fixed and clean-4's figures in
``runs/signoff.csv``. ``make signoff SIGNOFF_ARGS=--release`` was run from a fresh clone of it, with ``build/`` a link
to an empty folder and signoff 1.6d, in 2 h 6 min. The release bars leave nothing open, and the record check
compares every recorded figure with ``runs/signoff.csv``. The steps::

  PASS layout-slice (136 s)
  PASS signoff-slice (322 s)
  PASS layout-top (261 s)
  PASS power-sources (1 s)
  PASS signoff-top (6529 s)
  PASS handoff (66 s)
  PASS worst-paths, shape, floorplan-slice, scan-slice, scan-top, xprop, targets
  FAIL workload-depths (116 s)
  13 passed, 1 failed

The sign-off verdicts under the release bars::

  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS ltr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS ltr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure equals clean-4's, and the own checks read as in clean-4 (flat timing func setup 0.037 ns and
hold 0.008 ns at SS, IR drop of both levels 2.46%). The one failing step is the workload at
``INGRESS_FIFO_DEPTH`` = 4, listed in signoff/pending. Release 1.0 is commit 1d39768.

clean-6 (commit e013a76), stopped
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit e013a76 passed the slice's layout and sign-off
(SIGNOFF PASS, setup +0.044 ns, hold +0.009 ns) and the top's layout, and then failed its power-sources step::

  FAIL power sources: signoff/ltr_top.toml differs from build/pnr/ltr_top/reports/power_sources.toml

The slice's port registers had shrunk its die to 13,105 um2, so the top's outline, mesh and bump feed points moved,
and the sign-off configuration still listed the old points. The run was stopped before the top's sign-off, the
points were copied from that run's power-grid step (commit 34f0cb8), and the record run was started again as
clean-7. Its layouts equal clean-6's byte for byte in both levels' final DEF.

clean-7 (commit 34f0cb8), the record run for release 1.1
--------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 34f0cb8, with ``build/`` a link to an empty
folder and signoff 1.6d. Its layouts equal clean-6's byte for byte. The steps until the session that ran it ended::

  PASS layout-slice (258 s)
  PASS signoff-slice (656 s)
  PASS layout-top (484 s)
  PASS power-sources (1 s)
  signoff-top stopped with the session after 2 h 30 min, 21 checks passed and none failed

The slice's verdict::

  SIGNOFF PASS ltr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off was then run again in the same checkout and build, fast-forwarded to commit 6eb1bce, whose
changes from 34f0cb8 are documents and the Liberty input-hold check only (no design, constraint, flow or sign-off
configuration file), with ``--record``, as ``make signoff`` runs it. It took 12,150 s and ended::

  PASS  power        4 of 4 items passed, 3296 s
  ERROR sdc          0 of 1 items passed, 10488 s
  ERROR exceptions   0 of 1 items passed, 10488 s
  ERROR constrained  0 of 1 items passed, 10488 s
  ERROR clocks       0 of 1 items passed, 10488 s
          error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out)
  PASS  ir           2 of 2 items passed, 10956 s
  PASS  routing      6 of 6 items passed, 12124 s
  SIGNOFF FAIL ltr_top (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable:
  frozen, antenna, rebuilt, faults, record

The four failed checks rest on the two constraint audits at SS (func and shift), which the time-out of patience 2
(120 minutes) stopped with about 4,400 of the top's 4,742 ports audited after the exceptions were lifted. Release
1.0's record runs had taken 5,696 s (clean-3) to about 7,200 s (clean-2) for the same audit. Commit efa0661 sets
patience 3 at the top, and the four checks were run again with ``--only sdc,exceptions,constrained,clocks --record``
in the same checkout, fast-forwarded to efa0661, with their own output folder::

  PASS  exceptions   3 of 3 items passed, 9367 s
  PASS  clocks       16 of 16 items passed, 9368 s
  PASS  constrained  19 of 19 items passed, 9369 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
  PASS  sdc          23 of 23 items passed, 9380 s
  N/A   record       4 figures were written to runs/signoff.csv, not compared
  figures: timed_endpoints=81340 exceptions=9 excepted_endpoints=5987 max_delays_ns=1.111
  SIGNOFF PARTIAL ltr_top (not signed off): 4 passed; not applicable: record; not run: (the 25 other checks)

The func audit took about 125 minutes and the shift audit about 113. Every check of the top's sign-off has now
passed on clean-7's layouts, in two runs; no single run has given the top SIGNOFF PASS yet, which the release run is
to give.

The first rerun wrote the top's figures into ``runs/signoff.csv``, and the second the audits' figures. The top's slack per
mode and corner, in ns::

  top  func   setup +0.0425 (SS) +0.1877 (TT) +0.2613 (FF)   hold +0.0343 (SS) +0.0224 (TT) +0.0117 (FF)
  top  shift  setup +0.3511 (SS) +0.5924 (TT) +0.7090 (FF)   hold +0.0343 (SS) +0.0224 (TT) +0.0117 (FF)

Other figures of the top's report: 62,286 placed cells, 44,531 synthesized, power 525.88 mW on the workload at TT
(500.57 mW in the eight slice copies, 4.50 mW in the top's clock network), IR drop 2.21% (VDD; VSS 1.97%), line coverage 98.2%,
branch coverage 97.8%, mutants 96.7% caught in the first draw, router and DRC violations 0.

The project's own steps of ``make signoff`` were run by hand in the same checkout and build, beside and after the
top's sign-off, each with the make target that ``make signoff`` runs::

  PASS check-input-hold, handoff, check-liberty-input-hold, check-shape, check-floorplan-slice,
       check-scan-slice, check-scan-top, check-scan-routed (1,469 s), check-xprop, worst-paths, check-targets
  FAIL bench-depth (the workload at INGRESS_FIFO_DEPTH = 4, listed in signoff/pending)

The targets check read flat func setup +0.034 ns and hold +0.035 ns at SS, hold +0.011 ns at FF, flat shift setup
+0.333 ns, the lockup link out of the latch +5.175 ns setup and +4.649 ns hold at SS, the IR drop of both levels
2.46% (limit 3%) and the clock offset between the levels -32.7 ps (SS) and -2.3 ps (FF). ``make check-ir-top``, the
project's own cross-check: VDD 1.91%, VSS 2.09%. ``make signoff`` itself now runs those own checks beside the top's
sign-off (commit 57822c2); that order was not yet run as a whole.

clean-8 (commit 6e37371), the release run for release 1.1
---------------------------------------------------------

Commit 6e37371 carries the layouts of clean-7, patience 3 at the top and clean-7's figures in ``runs/signoff.csv``.
``make signoff SIGNOFF_ARGS=--release`` was run from a fresh clone of it, with ``build/`` a link to an empty folder
and signoff 1.6d, in 3 h 45 min (13,529 s). ``make signoff`` ran the project's own checks beside the top's sign-off
for the first time as a whole. The steps::

  PASS layout-slice (263 s)
  PASS signoff-slice (769 s)
  PASS layout-top (807 s)
  PASS power-sources (2 s)
  PASS signoff-top (11614 s)
  PASS input-hold (40 s)
  PASS handoff (218 s)
  PASS liberty-input-hold (9 s)
  PASS shape (145 s)
  PASS floorplan-slice, scan-slice, scan-top (8 s and 43 s), scan-routed (637 s), xprop
  FAIL workload-depths (348 s)
  PASS worst-paths, targets (73 s)
  16 passed, 1 failed

The sign-off verdicts under the release bars::

  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS ltr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  exceptions   3 of 3 items passed, 10832 s
  PASS  clocks       16 of 16 items passed, 10834 s
  PASS  constrained  19 of 19 items passed, 10835 s
  PASS  sdc          23 of 23 items passed, 10840 s
  PASS  routing      6 of 6 items passed, 11602 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS ltr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check at each level found every figure equal to clean-7's in ``runs/signoff.csv`` (top setup +0.042461 ns,
hold +0.011673 ns, 525.88 mW, 81,340 timed endpoints). The targets check read flat func setup +0.034 ns and hold
+0.035 ns at SS, hold +0.011 ns at FF, and the lockup link out of the latch +5.175 ns setup at SS, as in clean-7. The
one failing step is the workload at ``INGRESS_FIFO_DEPTH`` = 4 (6,858 tasks and 72 updates per 1,000 cycles, 7,002
slots), listed in signoff/pending; depth 8 gave 7,990 slots and depth 12, which the design builds, 7,999. Release
1.1 is commit 6e37371.
