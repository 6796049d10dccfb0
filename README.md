# Zilina-LTR task router

Zilina-LTR is the locality-aware task router of one quadrant of a graph-analytics accelerator. It takes 112-bit task
records from eight ingress ports, hashes each record's memory region to one of eight slices, looks the region up in
that slice's part of the region directory, and dispatches the record to the engine that owns the region, or to the
region's hash-home engine on a miss. A migration-update channel keeps the directory current, and a register ring on
its own clock holds the hash masks, queue thresholds and error counters.

The block is hardened on ASAP7 at 900 MHz in two levels: the slice `ltr_slice`, hardened once and placed eight times,
and the top `ltr_top`, about 232,000 placed cells with 80 `fakeram_256x64` macros in all.

![Routed top level: eight slices in a row around the central logic region, south strip below](doc/images/top.png)

The picture is the routed top of commit 87e0b2a, the layout that the clean run clean-2 judged, drawn by OpenROAD in
`make gds-top` and reduced by `make pictures`.

## Status

The design is **not signed off**. Figures come from commit 87e0b2a (clean-2) unless a row says otherwise; the clean
run clean-3 on commit 4da1cd3, which changes no design, constraint or flow file that the layouts read, gave every one
of them again, byte for byte in `runs/signoff.csv`.

`make signoff` was last run from a clean checkout of commit 4da1cd3 (clean-3, [runs/make-signoff.rst](runs/make-signoff.rst)),
with signoff 1.6d, in 2 h 1 min. It ends with 11 steps passed and 2 failed: the top's sign-off verdict and the
workload at depth 4, both listed below. The slice's whole sign-off run ends in SIGNOFF PASS. The top's whole run ends
in SIGNOFF OPEN: 27 checks pass, DRC, LVS, routing, slack in every mode and corner, crossings, gatesim, mutants,
clocks and the exceptions audit among them, and the two open items are the command's own (below). The top's run
took 1 h 45 min.

The sign-off command cannot judge the top's power and IR drop. The specification's limits give each
`fakeram_256x64` 3 mW, as the statement of work asks, but all 80 memories sit inside the hardened slices, and the
command stops with "power.macro_mw: fakeram_256x64 must be a macro of the layout", again with signoff 1.6d in
clean-3. Both items stand in
[signoff/pending](signoff/pending) as `tool:` rows. The project's own check `make check-ir-top` stands in for the
top's drop, with each slice copy at its own run's power, and reads 1.92% against the top's 2.5%.

The RTL is frozen at commit efe3d81. One change followed, with the crossing report that asked for it (the reset
synchronizer's test-mode bypass, commit 7535617; see the specification, section RTL freeze).

Closed:
- full RTL of both levels, a reference model and a twelve-run self-checking testbench that passes in the simulator and
  under the sign-off command, with 90% line and branch coverage and the mutants check passing at both levels
- the two Murphi models of the directory (`make model`), each seen to fail on a broken copy
- both levels synthesized at full size with 80 `fakeram_256x64` in all and no `fakeram_256x128`
- both levels laid out to GDS from a clean checkout by `make signoff`, the slice with its hand-off views (LEF,
  Liberty for each corner, netlist, SPEF, SDC)
- the slice's sign-off: SIGNOFF PASS, 27 checks passed (clean-2)
- the project's own checks: scan shift through every chain of both levels, the four-state reset check, the
  withdrawn-shape netlist check, the floorplan and scan check, the targets check, flat timing across the levels,
  the top's IR drop and the two levels' sum, the feed-point copy, and the equivalence of the scan-stitched slice
  with the RTL

Open, each listed with its figure in [signoff/pending](signoff/pending):
- `make signoff` from a clean checkout ends with two failures (clean-3): the top's OPEN verdict on its `tool:`
  rows and the workload at depth 4; every other step passes
- the top's power and IR drop in the sign-off command (`tool:` rows, see above)
- the sustained workload at `INGRESS_FIFO_DEPTH` = 4: 6,858 tasks per 1,000 cycles (7,002 slots) against 7,950, a
  miss at an accepted depth that the design does not use (it uses 12)
- a second draw of mutants (`--seed 2`) at the top catches 27 of 30; the three survivors change nothing that the
  interface specification lets a test see

Weaknesses found and not mended:
- thin margins: the top's hold slack is 0.8 ps on one scan link, and flat timing across the levels reads setup
  +0.009 ns and hold +0.001 ns at SS
- 8,887 hold buffers in the top and about 5,600 in each slice; 272,557 placed cells in all against the statement
  of work's estimate of 232,000
- the top's IR figure is an estimate from the router's analysis, with a default activity for the top's own cells
- the specification's planned cell counts: the locked limits give 54,000 for the slice and 32,000 for the top, twice
  the statement of work's estimates of 27,000 and 16,000; the slice synthesizes to 16,301 cells and the top to
  about 44,500 (the 12-entry ingress buffers)

## Targets and results

Figures from the runs named in [runs/](runs/README.rst); each row gives its run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | slice +0.006 ns; top +0.029 ns | clean-2, 87e0b2a |
| hold at FF | slack >= 0 | slice +0.011 ns; top +0.001 ns | clean-2, 87e0b2a |
| flat timing across the levels, func | slack >= 0 | setup +0.009 ns (SS), hold +0.001 ns (SS), +0.005 ns (FF) | flat-5, 87e0b2a |
| scan shift at 100 MHz | slack >= 0 | slice +2.67 ns, top +0.389 ns setup | clean-2, 87e0b2a |
| idle latency, ingress pin to dispatch pin | at most 13 cycles | 10 cycles | clean-2, 87e0b2a |
| sustained slots per 1,000 cycles | at least 7,950 | 7,855 tasks + 2 x 72 updates = 7,999 | clean-2 bench, 87e0b2a |
| updates per 1,000 cycles in the workload | at least 64 | 72 | clean-2 bench, 87e0b2a |
| withdrawn shape `fakeram_256x128` | none | none in any netlist | clean-2, `make check-shape` |
| macros | 80 `fakeram_256x64` | 10 per slice, 80 | clean-2 |
| slice utilization outside the macros | 54% at the start | 53.9% at the floorplan, 68.4% routed | clean-2, `make check-targets` |
| top outline | about 2.5:1 | 665.98 x 265.68 um, 2.51:1 | clean-2, `make check-targets` |
| channels between slices | at most 12 um | 11.83 um | clean-2, `make check-targets` |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M7 | clean-2, `make check-targets` |
| SLVT share of cells | at most 32% | slice 13.9%, top 8.9% | clean-2, `make check-targets` |
| clock at port registers, skew and latency | the sign-off command's clocks check | port skew: slice 15.2 ps, top 13.3 ps; skew 43.6 and 25.9 ps; latency 314 and 601 ps; across the levels (flat) 60 to 68 ps, the slices' registers 4 to 24 ps before the top's | clean-2 |
| static IR drop | 0.5% slice + 2.5% top, 3% in all | slice 0.25%; top 1.92% (own check); sum 2.17% | clean-2; ir-3 |
| slice cells | estimate 27,000 | 16,301 synthesized, 25,707 placed | clean-2 |
| top cells | estimate 16,000 | about 44,500 synthesized, 66,901 placed | clean-2 |
| sign-off verdict | SIGNOFF PASS | slice SIGNOFF PASS; top SIGNOFF OPEN (power and IR drop, `tool:` rows) | clean-2, 87e0b2a; clean-3, 4da1cd3 |
| placed cells, all levels | about 232,000 | 66,901 top + 8 x 25,707 = 272,557, hold buffers included | clean-2 |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: levels, clocks, task path, units, memories, floorplan, budgets, test, and the derivation of the main sizes |
| [doc/interface.rst](doc/interface.rst) | ports, records, register map, resets and ordering, as a user of the block sees them |
| [doc/design_review.rst](doc/design_review.rst) | the review table, one row per finding, with the test or run that covers it |
| [doc/integration.rst](doc/integration.rst) | slice ports, pin orders, memory list, hand-off views and make targets |
| [runs/](runs/) | the table of layout and sign-off runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, OpenROAD (pictures),
rumur (for `make model`), ImageMagick (for `make pictures`), Tcl and Python 3, the four tools named in [tools/README.rst](tools/README.rst), and the
sign-off command `signoff`, which judges every level. `build/` holds every result and is rebuilt by make from the
committed files.

The landing test, as CI runs it:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, synthesis, the slice flow through scan
stitching with its floorplan and scan check, the netlist check for the withdrawn `fakeram_256x128`, the equivalence
check of the slice, and the sign-off command's early checks at both levels, and closes with a line `N passed, N failed`.

| Target | What it builds or checks |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two Murphi models of the directory (outside CI) |
| `make synth-slice synth-top` | synthesis of each level, with the withdrawn-shape check and the SLVT share |
| `make place-slice place-top` | each level through detailed placement |
| `make route-slice views-slice` | the slice to routed GDS and its hand-off views |
| `make gds-top` | the top to routed GDS, merged with the slices' GDS |
| `make check-ir-top` | the top's static IR drop with each slice copy at its own run's power (stands in for the sign-off command's) |
| `make power-sources`, `make check-power-sources` | copy the top's feed points into the sign-off configuration, and check the copy |
| `make flat-timing`, `make check-targets` | flat timing across the levels, and the targets that the sign-off command does not measure |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. The integration notes list every target.
