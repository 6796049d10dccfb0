# Zilina-LTR task router

Zilina-LTR is the locality-aware task router of one quadrant of a graph-analytics accelerator. It takes 112-bit task
records from eight ingress ports, hashes each record's memory region to one of eight slices, looks the region up in
that slice's part of the region directory, and dispatches the record to the engine that owns the region, or to the
region's hash-home engine on a miss. A migration-update channel keeps the directory current, and a register ring on
its own clock holds the hash masks, queue thresholds and error counters. The block is hardened on ASAP7 at 900 MHz in
two levels, the slice `ltr_slice`, hardened once and placed eight times, and the top `ltr_top`. Routed, it holds
238,212 placed cells (64,148 in the top and 21,758 in each slice) and 80 `fakeram_256x64` macros
(record run clean-11, commit 685b1bc).

![Routed top level: eight slices in a row around the central logic region, south strip below](doc/images/top.png)

The picture is the routed top of commit 685b1bc, the layout that the record run clean-11 judged, drawn by OpenROAD
in `make gds-top` and reduced by `make pictures`.

## Targets and results

Every figure comes from the record run clean-11 of commit 685b1bc (`make signoff SIGNOFF_ARGS=--record` from a
clean checkout, build/ a link to an empty folder, signoff 1.6d) unless its row names another run. Commit 685b1bc
holds the ring node's core-reset mend, and its top was laid out again; its slice layout is byte-identical to that
of release 1.2. runs/signoff.csv holds clean-11's figures. No release run of 685b1bc has been made yet, so release
1.2 (commit 0724799, release run clean-10) stays the signed-off release; its figures are in the table of release 1.2
against 1.1 and in [runs/clean-10.rst](runs/clean-10.rst). The runs are listed in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | slice +0.035 ns; top +0.043 ns | clean-11, 685b1bc |
| hold at FF, func and shift | slack >= 0 | slice +0.006 ns; top +0.014 ns | clean-11, 685b1bc |
| flat timing across the levels | slack >= 0 | func: setup +0.047 ns and hold +0.037 ns (SS), hold +0.013 ns (FF); shift: setup +0.539 ns (SS), hold +0.013 ns (FF) | clean-11, `make check-targets` |
| scan link through the lockup latch, shift | slack >= 0 | setup +5.162 ns, hold +4.660 ns (SS); hold +4.791 ns (FF) | clean-11, `make check-targets` |
| top inputs without a driving cell | hold slack >= 0 at SS, TT, FF, func and shift | least +38.3 ps (`ing5_valid`, FF) | clean-11, `make check-input-hold` |
| top Liberty, input hold | at most the clock's insertion delay | least margin 15.5 ps (`ing5_task[3]`, SS), 22.2 ps (TT), 20.9 ps (FF) | clean-11, `make check-liberty-input-hold` |
| idle latency, ingress pin to dispatch pin | at most 13 cycles | 10 cycles | clean-11, 685b1bc |
| sustained slots per 1,000 cycles | at least 7,950 | 7,855 tasks + 2 x 72 updates = 7,999 | clean-11, 685b1bc |
| the same on randomly spread tasks, every port saturated | at least 7,950 | missed: 5,873 and 5,892 tasks + 2 x 72 updates = 6,017 and 6,036 (seeds 1 and 2), listed | `make bench-random-rate` at 9b3da02 |
| updates per 1,000 cycles in the workload | at least 64 | 72 | clean-11, 685b1bc |
| power on the workload, TT | none given | slice 62.58 mW; top 525.81 mW with the eight slices (8 x 62.58 mW) and 25.2 mW in its own cells | clean-11, 685b1bc |
| static IR drop | 0.5% slice + 2.5% top, 3% in all | slice 0.24%; top VDD 1.91%, VSS 1.77% at TT; sum 2.14%; with the bump lattice moved by half a pitch in x, y or both, at SS, TT and FF, release 1.2's top had 2.31% at worst (VDD, SS) | clean-11, 685b1bc; the moved and SS/FF cases on release 1.2's layouts (runs/clean-9.rst), not run on clean-11's top |
| die area | slice at most 13,120 um2, top at most 177,000 um2 | slice 61.13 x 214.38 um = 13,105 um2; top 665.93 x 265.68 um = 176,923 um2 | clean-11, 685b1bc |
| withdrawn shape `fakeram_256x128` | none | none in any netlist | clean-11, `make check-shape` |
| macros | 80 `fakeram_256x64` | 10 per slice, 80 | clean-11, 685b1bc |
| slice utilization outside the macros | 54% at the start | 54.3% at the floorplan, 62.8% routed | clean-11, `make check-targets` |
| top outline | about 2.5:1 | 665.9 x 265.7 um, 2.51:1 | clean-11, `make check-targets` |
| channels between slices | at most 12 um | 11.88 um | clean-11, `make check-targets` |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M7 | clean-11, `make check-targets` |
| SLVT share of cells | at most 32% | slice 16.2%, top 8.4% | clean-11, `make check-targets` |
| decap cells | none given | slice 1,222 cells, 169 um2, 2.5 pF; top 10,127 cells, 1,637 um2, 25 pF | clean-11, 685b1bc |
| coverage at the top | at least 90% | lines 98.2%, branches 97.9% | clean-11, 685b1bc |
| mutants caught | at least 85% | slice 96.7%, top 93.3% (28 of 30, first draw); top 96.7% with the testbenches of 4af9b10 and 3f99684 | clean-11, 685b1bc; mutants-top-2, 4af9b10; mutants-top-3, 3f99684 |
| slice cells | estimate 27,000 | 16,489 synthesized, 21,758 placed | clean-11, 685b1bc |
| top cells | estimate 16,000 | 44,509 synthesized, 64,148 placed | clean-11, 685b1bc |
| placed cells, all levels | about 232,000 | 64,148 + 8 x 21,758 = 238,212 | clean-11, 685b1bc |
| sign-off verdict | SIGNOFF PASS | slice SIGNOFF PASS (28 checks) and top SIGNOFF PASS (29 checks), record run (the record check writes, and compares nothing); release 1.2: SIGNOFF PASS at both levels under the release bars | clean-11, 685b1bc; clean-10, 0724799 |

## Release 1.1 against release 1.0

Release 1.0 is commit 1d39768 (clean-4 and its release run clean-5). Release 1.1 is commit 6e37371 (the record run
clean-7 of commit 34f0cb8 and the release run clean-8); the 1.1 column is clean-7's, which clean-8 gave again.
Slack is the sign-off command's, in ps, per mode and corner. The 1.0 figures per corner come from the sign-off
command's slack check alone on release 1.0's layouts, rebuilt from a clean checkout of 1d39768.

| Figure | 1.0 | 1.1 |
|---|---|---|
| slice setup, func SS / TT / FF | +3.1 / +72.1 / +103.7 | +44.2 / +120.4 / +148.7 |
| slice hold, func SS / TT / FF | +33.2 / +19.9 / +9.3 | +34.1 / +20.7 / +9.1 |
| slice setup, shift SS / TT / FF | +2,670.1 / +2,739.1 / +2,770.7 | +2,711.2 / +2,787.4 / +2,815.7 |
| slice hold, shift SS / TT / FF | +33.2 / +19.9 / +9.3 | +34.1 / +20.7 / +9.1 |
| top setup, func SS / TT / FF | +50.6 / +202.2 / +269.1 | +42.5 / +187.7 / +261.3 |
| top hold, func SS / TT / FF | +20.1 / +14.1 / +3.8 | +34.3 / +22.4 / +11.7 |
| top setup, shift SS / TT / FF | +422.8 / +632.4 / +747.7 | +351.1 / +592.4 / +709.0 |
| top hold, shift SS / TT / FF | +20.1 / +14.1 / +3.8 | +34.3 / +22.4 / +11.7 |
| flat func, setup SS / hold SS / hold FF | +37 / +8 / +3 | +34 / +35 / +11 |
| flat shift, setup SS / hold FF | +399 / +3 | +333 / +11 |
| lockup link in shift, out of the latch, setup / hold (SS) | not timed | +5,175 / +4,649 |
| top inputs without a driving cell, worst hold SS / TT / FF | -16.1 / -10.1 / -9.2 | +64.4 / +41.4 / +30.0 |
| `core_clk` at the top's port registers, mean SS / FF | 573 / 347 | 524 / 300 |
| top `core_clk` insertion in its Liberty, SS, min to max | 506.5 to 595.6 | 418.5 to 525.9 |
| placed cells, slice / top / all | 21,110 / 60,135 / 229,015 | 20,643 / 62,286 / 227,430 |
| decap cells, slice / top | none | 1,177 / 9,433 |
| power on the workload, TT, slice / top | 62.53 / 524.8 mW | 62.57 / 525.88 mW |
| IR drop, slice / top VDD / top VSS | 0.25% / 2.21% / 1.99% | 0.25% / 2.21% / 1.97% |

## Release 1.2 against release 1.1

Release 1.2 makes the base layers ready for the chip's tape-out, so that later fixes can be metal-only: spare
clusters at both levels, 44 scan chains of at most 1,469 flops with their own top pins, a capture procedure and the
timing of `scan_en` and `test_mode` as signals, derated memory checks, a double-spacing rule on the clock trunks and
the slice chain feeds, an input hold repair for the top's Liberty, M9 straps every 5.4 um for the IR drop with the
bump lattice in any phase, and a comparison of each release's abstracts with release 1.1's. The 1.2 column comes
from the record run clean-9 of commit 4d603d3 (see [runs/clean-9.rst](runs/clean-9.rst)), its own checks and the
checks of run clean-9-checks on its layouts, unless a row names another run. The release run clean-10 of commit
0724799 rebuilt the same layouts byte for byte and gave SIGNOFF PASS at both levels.

| Figure | 1.1 (clean-7) | 1.2 (clean-9) |
|---|---|---|
| slice setup, func SS / TT / FF, ps | +44.2 / +120.4 / +148.7 | +35.1 / +90.7 / +123.4 |
| slice hold, func SS / TT / FF, ps | +34.1 / +20.7 / +9.1 | +8.0 / +10.2 / +6.0 |
| slice setup, shift SS / TT / FF, ps | +2,711.2 / +2,787.4 / +2,815.7 | +2,702.1 / +2,757.7 / +2,790.4 |
| slice hold, shift SS / TT / FF, ps | +34.1 / +20.7 / +9.1 | +8.0 / +10.2 / +6.0 |
| worst memory pin, setup SS / hold FF, ps | +108 / +9.1 | +85.7 / +14.9 |
| top setup, func SS / TT / FF, ps | +42.5 / +187.7 / +261.3 | +35.3 / +178.9 / +257.7 |
| top hold, func SS / TT / FF, ps | +34.3 / +22.4 / +11.7 | +36.9 / +24.0 / +13.2 |
| top setup, shift SS / TT / FF, ps | +351.1 / +592.4 / +709.0 | +435.5 / +649.5 / +765.7 |
| top hold, shift SS / TT / FF, ps | +34.3 / +22.4 / +11.7 | +36.9 / +24.0 / +13.2 |
| top Liberty, least input hold margin under the clock's shortest insertion, SS / TT / FF, ps | +1.7 (SS) | +8.1 / +12.1 / +11.3 |
| slew at the slice chain inputs, SS, router's timer | - | 0.250 ns at most (limit 0.32 ns, feeds-1) |
| flat func, setup SS / hold SS / hold FF, ps | +34 / +35 / +11 | +45 / +37 / +14 |
| flat shift, setup SS / hold FF, ps | +333 / +11 | +428 / +14 |
| `core_clk` lead over `ring_clk` allowed in shift, FF | 0.25 ns | 0.242 ns |
| spare cells, slice / top | none | 448 (47.6 um2, 1.3%) / 1,700 (171.7 um2, 1.3%) |
| largest distance to a spare gate, slice / top | - | 15.9 um / 33.7 um (flops: 14.2 um / 296.6 um) |
| scan chains, longest, time per load at 100 MHz | 8, 6,995 flops, 69.96 us | 44, 1,469 flops, 14.70 us |
| `scan_en` slack in shift at the top, setup / hold, SS | not timed | +4,383.7 ps / +183.2 ps |
| capture mask when both clocks pulse together | not given | 89 flops |
| IR drop of the top, VDD / VSS, nominal phase: TT / FF / SS | 2.21% / 1.97% at TT; SS 2.73% (run ir-bumps-1) | 1.91% / 1.77%; 1.63% / 1.51%; 2.31% / 2.15% |
| IR drop of the top, VDD, lattice moved by half a pitch in x / y / xy, SS | not run | 2.15% / 2.31% / 2.15% |
| IR drop of the top, VDD, lattice moved in x / y / xy, FF | not run | 1.51% / 1.63% / 1.51% |
| IR drop of the top, VDD, lattice moved in x / y / xy, TT | 2.04% (x and y, run ir-bumps-1) | 1.77% / 1.91% / 1.77% |
| IR drop, slice; both levels | 0.25%; 2.46% | 0.24%; 2.14% |
| placed cells, slice / top / all | 20,643 / 62,286 / 227,430 | 21,758 / 63,251 / 237,315 |
| power on the workload, TT, slice / top | 62.57 / 525.88 mW | 62.58 / 525.59 mW |
| top sign-off verdict | SIGNOFF PASS | clean-9: SIGNOFF FAIL, the routing check crashed (out of memory, see Status), 28 checks passed, and the routing check passed when run again alone; clean-10 (release run): SIGNOFF PASS, 30 checks |

## Status

Release 1.0 is commit 1d39768: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it (clean-5) gave
SIGNOFF PASS at both levels under the release bars.

Release 1.1 is commit 6e37371. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it (clean-8, build/
a link to an empty folder, signoff 1.6d) gave SIGNOFF PASS at both levels under the release bars: the slice with 29
checks, the top with 30, and the record check at each level (35 and 37 items) found every figure equal to
runs/signoff.csv, which holds the figures of the record run clean-7 (commit 34f0cb8; its top sign-off and audits were
run again in the same build, see [runs/make-signoff.rst](runs/make-signoff.rst)). The run took 3 h 45 min, of which
the top's sign-off took 11,614 s; 16 of its 17 steps passed, and the one failing step is the listed depth-4
workload. CI (`.ci/run`, with an empty HOME) passed on commit 6e37371, 13 passed and 0 failed in 1,010 s.

Release 1.2 is commit 0724799. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it (clean-10, build/ a
link to an empty folder, signoff 1.6d, nothing else running on the machine) gave SIGNOFF PASS at both levels under
the release bars: the slice with 29 checks, the top with 30, and the record check at each level (35 and 37 items)
found every figure equal to runs/signoff.csv, which then held the figures of the record run clean-9 (commit 4d603d3). The
run took 3 h 59 min, of which the top's sign-off took 12,186 s; 23 of the project's 24 steps passed, and the one
failing step is the listed depth-4 workload. Every DEF of both levels has the same sha256 in clean-9 and clean-10
(see [runs/clean-10.rst](runs/clean-10.rst)).

Commit 685b1bc mends the ring node, so that a register access that is open when the core reset arrives is answered
`error` (interface specification, section Clocks and resets). Release 1.2 answers some of them `done`. The mend
changes the top's netlist, and the top was laid out again by the flow, unchanged. The record run clean-11 (`make
signoff SIGNOFF_ARGS=--record` from a clean checkout of 685b1bc, build/ a link to an empty folder, signoff 1.6d) gave
SIGNOFF PASS at both levels, the slice with 28 checks and the top with 29, in 4 h 53 min; 23 of the project's 24
steps passed, and the one failing step is the listed depth-4 workload (see [runs/clean-11.rst](runs/clean-11.rst)).
The slice's layout is byte-identical to release 1.2's. No release run of 685b1bc or a later commit has been made, so
release 1.2 stays the signed-off release, and the targets table gives clean-11's figures. The testbench of commit
4af9b10 adds the reset cases and the random-traffic rate run, which clean-11 did not run; on it, the sign-off
command's bench and mutants checks at the top passed (run mutants-top-2, 29 of 30 mutants), and CI (`.ci/run`, with
an empty HOME) passed on commit 0eec08f, 13 passed and 0 failed in 1,162 s, and on commit 13f8600, which records
clean-11, 13 passed and 0 failed in 973 s. The testbench of commit 3f99684 checks the allocator's turn order and
holds the workload run to the rate goal. On it the sign-off command's bench and mutants checks at the top passed (run
mutants-top-3, 29 of 30 mutants), and CI passed on commit a3d59e1, 13 passed and 0 failed in 727 s.

The record run clean-9 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 4d603d3, 4 h 36 min)
renewed runs/signoff.csv. Its slice gave SIGNOFF PASS with 28 checks; its top gave SIGNOFF FAIL with 28 checks passed,
because the out-of-memory killer ended one of the routing check's tiles while four IR cases ran beside it in another
build, a fault of how the machine was loaded. Run again alone on the same layouts, the routing check passed (1,619 s,
see [runs/clean-9.rst](runs/clean-9.rst)). In clean-9, check-targets also failed on a fault of its own in reading
the pin groups over the slices, which commit 198fca5 mends; it passed in clean-10. CI (`.ci/run`, with an empty HOME)
passed on commit 4d603d3, 13 passed and 0 failed in 1,245 s, and on commit 3db930f, which records clean-10, 13 passed
and 0 failed in 1,016 s.

The RTL is frozen at commit efe3d81. Two changes followed, each with the report that asked for it: the reset
synchronizer's test-mode bypass (commit 7535617) and the slice's port registers (commit 4f0b2f8, from the worst-path
table of clean-4; see the specification, section RTL freeze).

Closed:
- full RTL of both levels, a reference model and a twelve-run self-checking testbench that passes in the simulator and
  under the sign-off command, with over 90% line and branch coverage and the mutants check passing at both levels
- the two Murphi models of the directory (`make model`), each seen to fail on a broken copy
- both levels synthesized at full size with 80 `fakeram_256x64` in all and no `fakeram_256x128`
- both levels laid out to GDS from a clean checkout by `make signoff`, with SIGNOFF PASS at both levels under the
  release bars (clean-8, release 1.1; clean-10, release 1.2)
- the slice's inputs each drive one register or one gate (specification, section RTL freeze, run slice-ports-1)
- `core_clk` enters the top on the south edge at the centre of the central region (run clock-entry-1)
- every input of the top meets hold without a driving cell, checked in `make signoff`, and the top's Liberty asks
  for no input hold beyond its clock's insertion delay (run input-hold-1)
- shift times both clocks as one, the scan link through the lockup latch included, and the integration notes give
  the clock pins' allowed skew in shift (run shift-timing-1)
- decap cells at both levels before detailed routing (runs decap-1 and clean-7)
- scan shift simulated through every chain of both routed netlists with routed delays (run scan-routed-1)
- the hand-off views of both levels (`make handoff`), with each level's Liberty timed against its routed layout,
  and the clock insertion table (runs handoff-2 and handoff-3)
- hold repair fixed at its cause (runs hold-1 and hold-2), and the routed repair aimed at +20 ps setup and, at the
  top, +5 ps hold in sign-off

Closed in release 1.2 (clean-10, commit 0724799):
- spare clusters at both levels with their check and hand-off lists, the metal-only change procedure in the
  integration notes (run spares-1)
- 44 scan chains of at most 1,469 flops, each slice chain between top pins of its own on the north edge, traced and
  shifted with routed delays at FF and SS (runs scan-chains-1, test-clocking-1, merge-1)
- the capture procedure and its mask of 89 flops, and `scan_en` and `test_mode` timed as signals at the shift period
  at both levels and flat (run test-clocking-1)
- the memories' setup and hold checks derated by 10%, and the slice's routed repair at 15 ps of hold (run memhold-1)
- the clock trunk nets routed at double spacing at both levels (run clocknet-1)
- each level's abstract compared with release 1.1's in `make handoff`; the slice's outline is fixed (runs
  abstract-1, merge-1)
- the slice chain feeds routed at double spacing, so that the slowest reaches 0.250 ns of slew at SS, and the top's
  Liberty asking at least 8.1 ps less input hold than its clock's shortest insertion (run feeds-1)

Closed after release 1.2 (clean-11, commit 685b1bc; testbench of 4af9b10):
- a register access that is open on the ring side when the core reset arrives is answered `error` from the fifth
  `ring_clk` edge after `core_rst_n` falls, whatever the ring side took in from the acknowledge; the reset_core run
  sweeps the fall across a write's acknowledge and holds a read's response behind passed flits, and fails on the
  ring node of release 1.2
- the interface specification states the ring reset's first edge, threshold clamping, top `STATUS` bit 0 during a
  mask change, when the ring node is free again, the data of non-done responses, the edge at which `disp<e>_valid`
  is sampled low, and the update count behind the 48-cycle ordering bound

Closed after clean-11 (testbench of 3f99684, no RTL or layout change):
- the allocator's turn order is tested. The stall run gives eight ports 24 tasks each for one engine and requires
  the ports to be served in ascending order, wrapping from 7 to 0 (interface specification, section Ingress ports),
  and the workload run among the twelve is held to the rate goal of 7,950 slots per 1,000 cycles. A copy of
  `ltr_alloc` whose round-robin mask keeps every index above 0 after a pick fails both runs (port 1 served 24 times
  in a row, 2,137 slots per 1,000 cycles), and the design passes all twelve (run alloc-order-1). The default draw of
  mutants at the top still catches 29 of 30 (run mutants-top-3)

Open, each listed with its figure in [signoff/pending](signoff/pending):
- the rate goal on randomly spread tasks: with every port saturated by tasks for uniformly random slices and
  engines, 5,873 and 5,892 tasks and 72 updates per 1,000 cycles (6,017 and 6,036 slots) over two seeds against
  7,950 (`make bench-random-rate` at 9b3da02). The goal is met only on the evenly spread workload, and `make signoff`
  reports the step workload-random as failing. The loss comes from allocation conflicts between ports in the
  one-pass match
- the sustained workload at `INGRESS_FIFO_DEPTH` = 4: 6,858 tasks per 1,000 cycles (7,002 slots) against 7,950, a
  miss at an accepted depth that the design does not use (it uses 12); `make signoff` reports it as a failing step.
  The planned depth of 8 gives 7,990 slots and has no goal
- a second draw of mutants (`--seed 2`) at the top catches 27 of 30; the three survivors change nothing that the
  interface specification lets a test see
- no release run has been made of commit 685b1bc or later, so the ring node mend is signed off by the record run
  clean-11 only, and the testbenches of 4af9b10 and later have not run in a whole sign-off
- the locked limits' planned cell counts, 54,000 for the slice and 32,000 for the top, twice the statement of work's
  estimates of 27,000 and 16,000, kept unchanged because the limits are locked

Weaknesses found and not mended:
- no run checks the order in which a port takes grants from several slices at once (the accept side of the
  allocator, urgent slices first), so a fault confined to it is seen only if it lowers a judged rate. This follows
  from reading the runs, and no such fault was tried
- the testbench drives `core_clk` at 1.112 ns, not 1.111 ns, because half the period rounds to 0.556 ns at its 1 ps
  resolution (the sign-off command's bench check accepts it); the core clock therefore drifts by about 8 ps a ring
  cycle against `ring_clk`, and the reset sweeps rely on that drift to cover the core clock's phase
- the reset_core run fails with `+seed=8` (`engine 0 not full before the reset`), on release 1.2's testbench too;
  the runs are not robust to every seed
- the ring node of release 1.2 fails the acknowledge sweep only for falls 19.2 to 19.9 ns after the request, so a
  coarser sweep could miss a fault of that kind
- the default draw of mutants at the top leaves mutant 23 (bit 44 of `modified_word0` in `ltr_dir_update`, cleared
  in cycles without `modifying`); no sequence at the ports can make it visible after a reset, by reasoning and a
  probe, not by proof (runs/mutants-top-1.rst)
- the top's whole sign-off takes three to four and a half hours (14,289 s in clean-9, 12,186 s in clean-10, 15,900 s in
  clean-11 with other work beside it for part of the run), most of it in the
  two single-threaded constraint audits and the routing check, whose tiles need about 12 GB each; nothing else that
  needs much memory may run beside it
- the input hold repair for the top's Liberty moves every input's hold budget by 15 ps, and put two delay cells on
  the setup path from `ing7_valid` to `u_ingress_7.ready_q`, which then holds 69 ps of hold at FF; the top's setup at
  SS fell from +76.6 to +35.3 ps there (run feeds-1)
- the top's two constraint audits at SS, single-threaded in the sign-off command, take about two hours each (125 and
  113 minutes in clean-7), longer than release 1.0's (5,696 to about 7,200 s), and made the top's sign-off take
  12,150 s in clean-7's rerun, where they stopped at the time-out of patience 2 (in clean-8, with patience 3, they
  ended 10,840 s into its 11,614 s); the cause of the growth was not found: in a probe outside the project's
  scripts, path searches from 60 of the top's 1,080 inputs and a timing update after a change at one input took
  under 40 ms each on both releases' routed tops, at SS in func
- the slice's hold slack is 6.0 ps at FF in merge-1, at its input registers, which the routed repair takes to 10 ps
  in the flow and not to the 15 ps of the other ends, because 15 ps cost 60 ps of setup on the input pins' paths
- in shift the `core_clk` pin may lead `ring_clk` by only 0.242 ns at FF in feeds-1 (0.25 ns in release 1.1), a
  limit set by functional core-to-ring paths that the shift constraints still time although their D pins are not
  captured (runs shift-timing-1, merge-1)
- the routed scan shifts use no setup and hold windows; the whole top with live D pins, now a step of `make signoff`
  at FF and SS, takes about 40 minutes a corner and was not run on the merged layouts
- the top's south strip has no spare flop, so a flop added there comes from the central region, up to 296.6 um away
- the kit's width tables have no double width, so the clock trunks are at double spacing only, and neither
  crosstalk, electromigration nor antennas are analysed (integration notes, section Signal integrity,
  electromigration and antennas)
- the capture mask's cost of about 0.1% of stuck-at faults and the test time for 2,000 patterns are estimates; no
  ATPG was run, and the tester needs 44 scan inputs and 44 scan outputs
- the flow's extraction gives about 12% more capacitance than sign-off's; setup is not corrected for it except by
  the routed repair's 5 ps over the 20 ps aimed at (run hold-1)
- the decap cells have no Liberty view, so the power and IR figures leave them and their leakage out
- timing figures that involve a memory, and the IR-drop figures, rest on the memory's typical-only view and are
  estimates
- the specification's planned cell counts: the locked limits give 54,000 for the slice and 32,000 for the top, twice
  the statement of work's estimates of 27,000 and 16,000; the slice synthesizes to 16,489 cells and the top to
  44,531 (the 12-entry ingress buffers; clean-10)

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: levels, clocks, task path, units, memories, floorplan, budgets, test, and the derivation of the main sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, records, register map, resets and ordering, as a user of the block sees them |
| [doc/design_review.rst](doc/design_review.rst) | the review table, one row per finding, with the test or run that covers it |
| [doc/integration.rst](doc/integration.rst) | the hand-off views and how they are built, clocks, resets, port budgets, pin orders, power and test, for a chip integrator |
| [runs/](runs/) | the table of layout and sign-off runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, OpenROAD (pictures),
rumur (for `make model`), ImageMagick (for `make pictures`), Tcl and Python 3, the four tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which judges every level. `build/` holds
every result and is rebuilt by make from the committed files.

The landing test, as CI runs it:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, synthesis, the slice flow through scan
stitching with its floorplan and scan check, the netlist check for the withdrawn `fakeram_256x128`, the equivalence
check of the slice, and the sign-off command's early checks at both levels, and closes with a line `N passed, N failed`.

| Target | What it builds or checks |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-depth` | the workload at FIFO depths 4, 8 and 12 |
| `make model` | the two Murphi models of the directory (outside CI) |
| `make synth-slice synth-top` | synthesis of each level, with the withdrawn-shape check and the SLVT share |
| `make place-slice place-top` | each level through detailed placement |
| `make route-slice views-slice` | the slice to routed GDS and its timing views |
| `make gds-top` | the top to routed GDS, merged with the slices' GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each level's Liberty timed against its layout, the clock insertion table |
| `make check-input-hold`, `make check-liberty-input-hold` | hold at the top's inputs without a driving cell, and the top's Liberty against its clock insertion |
| `make check-scan-routed` | scan shift through every chain of both routed netlists with routed delays |
| `make correlate-slice correlate-top` | the flow's hold slack against sign-off's on the routed layout |
| `make power-sources`, `make check-power-sources` | copy the top's feed points into the sign-off configuration, and check the copy |
| `make flat-timing`, `make check-targets`, `make port-latency` | flat timing across the levels with the lockup link, the targets that the sign-off command does not measure, and the clock latency at the top's port registers |
| `make worst-paths` | the worst paths of each level from its sign-off reports |
| `make check-ir-top` | the project's own analysis of the top's IR drop, a cross-check of the sign-off command's |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, with the hand-off views and the project's own checks beside the top's sign-off |

`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. The integration notes list every target.
