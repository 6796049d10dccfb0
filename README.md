# Zilina-LTR task router

Zilina-LTR is the locality-aware task router of one quadrant of a graph-analytics accelerator. It takes 112-bit task
records from eight ingress ports, hashes each record's memory region to one of eight slices, looks the region up in
that slice's part of the region directory, and dispatches the record to the engine that owns the region, or to the
region's hash-home engine on a miss. A migration-update channel keeps the directory current, and a register ring on
its own clock holds the hash masks, queue thresholds and error counters.

The block is hardened on ASAP7 at 900 MHz in two levels: the slice `ltr_slice`, hardened once and placed eight times,
and the top `ltr_top`, about 232,000 placed cells with 80 `fakeram_256x64` macros in all.

![Routed top level: eight slices in a row around the central logic region, south strip below](doc/images/top.png)

The picture is the routed top that the run top-run1 judged (flow of commit 945b5f1), drawn by OpenROAD in
`make gds-top` and reduced by `make pictures`.

## Status

The design is **not signed off**. The slice's whole sign-off run passes every check but one gate-level run, which
was a testbench expectation and has been fixed since (slice-run5). The top's first whole sign-off run (top-run1)
passed 19 checks, DRC, LVS and routing among them, and failed on one scan input's timing, crossing and structure
entries, the specification's SRAM power at the top, and the same gate-level run. On the rebuilt top, slack,
structure, equivalence and electrical pass and crossings still fails (top-fix2, [runs/top-signoff.rst](runs/top-signoff.rst));
no whole top run has been made on it yet. The RTL is frozen at
commit efe3d81.

Closed:
- full RTL of both levels, a reference model and a twelve-run self-checking testbench that passes in the simulator and
  under the sign-off command, with 90% line and branch coverage and the mutants check passing at both levels
- the two Murphi models of the directory (`make model`), each seen to fail on a broken copy
- both levels synthesized at full size with 80 `fakeram_256x64` in all and no `fakeram_256x128`
- both levels placed on their designed floorplans, the slice routed to GDS with its hand-off views, the top routed
  to GDS merged with the slices'
- the project's own checks: scan shift through every chain of both levels, the four-state reset check, the
  withdrawn-shape netlist check, the floorplan and scan check, the targets check, flat timing, and the equivalence
  of the scan-stitched slice with the RTL

Open items are listed with their figures in [signoff/pending](signoff/pending). They include:
- the top's sign-off: no whole run on the fixes that followed top-run1; power and IR drop at the top stop on the
  specification's SRAM power, which names a macro that the top's layout does not hold (it sits in the slices)
- `make signoff` has not been run from a clean checkout, because a whole top run takes about two hours
- the crossing check's reading of 2,786 top registers as a reset synchronizer's first stage, not understood yet
- about 25,000 hold buffers in the top and 5,600 in each slice, from the hold margins; 288,600 placed cells in all
  against the statement of work's 232,000
- the sustained workload at `INGRESS_FIFO_DEPTH` = 4: 6,858 tasks per 1,000 cycles (7,002 slots) against 7,950, a
  miss at an accepted depth that the design does not use (it uses 12)
- a second draw of mutants (`--seed 2`) at the top caught 24 of 30, so the tests still lean on the default draw
- the specification's planned cell counts: the locked limits give 54,000 for the slice and 32,000 for the top, twice
  the statement of work's estimates of 27,000 and 16,000; the slice synthesizes to 16,301 cells and the top to
  about 44,000 (the 12-entry ingress buffers)

## Targets and results

Figures from the runs named in [runs/](runs/README.rst); each row gives its run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | slice +0.006 ns; top met in every mode and corner | slice-run5, 0e58199; top-fix2, rebuilt after e811e59 |
| hold at FF | slack >= 0 | slice +0.011 ns, top +0.011 ns | slice-run5; top-run1 |
| flat timing across the levels, func | slack >= 0 | setup +0.046 ns (SS), hold -0.003 ns (FF, one input port) | flat-2 |
| scan shift at 100 MHz | slack >= 0 | slice +2.67 ns setup | slice-run5, 0e58199 |
| idle latency, ingress pin to dispatch pin | at most 13 cycles | 10 cycles | bench, 3d95c37 |
| sustained slots per 1,000 cycles | at least 7,950 | 7,855 tasks + 2 x 72 updates = 7,999 | bench workload, 3d95c37 |
| updates per 1,000 cycles in the workload | at least 64 | 72 | bench workload, 3d95c37 |
| withdrawn shape `fakeram_256x128` | none | none in any netlist | `make check-shape`, 3d95c37 |
| macros | 80 `fakeram_256x64` | 10 per slice, 80 | slice-run5 |
| slice utilization outside the macros | 54% at the start | 53.9% at the floorplan, 68.4% routed | `make check-targets-slice`, 3d95c37 |
| top outline | about 2.5:1 | 665.98 x 265.68 um, 2.51:1 routed | `make check-targets-top` on top-run1's layout |
| channels between slices | at most 12 um | 11.83 um | `make check-targets-top` on top-run1's layout |
| layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M7 | check-targets, 3d95c37 |
| SLVT share of cells | at most 32% | slice 13.9%, top 7.4% | check-targets, 3d95c37 |
| clock at port registers, skew and latency | the sign-off command's clocks check | port skew: slice 15.2 ps, top 18.2 ps; skew 43.6 and 28.1 ps; latency 314 and 606 ps; flat: 60.6 ps across the levels, the slices' mean 21 ps before the top's | slice-run5; top-run1; flat-1 |
| static IR drop | 0.5% slice + 2.5% top, 3% in all | slice 0.25%; top not measured (see open items) | slice-run5, 0e58199 |
| slice cells | estimate 27,000 | 16,301 synthesized, 25,707 placed | slice-run5, 0e58199 |
| top cells | estimate 16,000 | about 44,000 synthesized | synth-1 |
| sign-off verdict | SIGNOFF PASS | slice FAIL (gatesim, since fixed in the testbench); top FAIL | slice-run5; top-run1 |
| placed cells, all levels | about 232,000 | 82,961 top + 8 x 25,707 = 288,617, hold buffers included | top-run1, slice-run5 |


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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
