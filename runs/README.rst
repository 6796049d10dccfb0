Runs
====

Every layout and sign-off run that decided something is listed here, in order. Slack is in ns at the slow corner
(setup) and the fast corner (hold), as the named tool reported it. A run marked *ideal* had no clock tree yet, and a
figure marked *estimate* rests on a placed, unrouted slice abstract or on the SRAMs' typical-only timing view. The
build folder of each run is under ``build/`` and is not committed, so the commit is given for each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area or cells
     - Record
   * - synth-1
     - working tree before 23f835d
     - both
     - synthesis
     - -0.057 (slice), -0.116 (top), ideal
     -
     -
     -
     -
     - slice 16,235 cells at depth 8, 15,365 at 4, 17,106 at 12; top 43,446
     - `synthesis <synth-1.rst>`_
   * - place-slice-1
     - a4c6c7e
     - slice
     - detailed placement
     - -0.048, ideal
     - -0.101
     - -0.010, ideal
     -
     -
     - 56.9% outside the macros
     -
   * - place-top-1
     - efe3d81
     - top
     - detailed placement, global route
     - +0.019, ideal, estimate
     - 0
     - -0.003, ideal
     - 0
     -
     - 44,395 top cells, central region 39.4%
     - `top placement <place-top-1.rst>`_
   * - mutants-top-1
     - 4a4b174
     - top
     - sign-off coverage and mutants
     -
     -
     -
     -
     -
     - coverage pass; mutants 25 of 30 and the control draw
     - `mutants <mutants-top-1.rst>`_
   * - slice-run1
     - working tree before acdb16b
     - slice
     - whole sign-off
     - +0.026
     -
     - +0.004
     - 0
     - 0
     - 
     - `slice sign-off <slice-signoff.rst>`_
   * - slice-run2
     - working tree before acdb16b
     - slice
     - whole sign-off
     - +0.002
     -
     - +0.013
     - 0
     - 0
     - 24,062 placed cells
     - `slice sign-off <slice-signoff.rst>`_
   * - slice-run3
     - working tree before acdb16b
     - slice
     - whole sign-off
     - +0.018
     -
     - +0.000
     - 0
     - 0
     - 23,570 placed cells
     - `slice sign-off <slice-signoff.rst>`_
   * - slice-run4
     - acdb16b
     - slice
     - whole sign-off
     - +0.006
     - 0
     - +0.011
     - 0
     - 0
     - 25,707 placed cells, 3,901 um2
     - `slice sign-off <slice-signoff.rst>`_
   * - slice-run5
     - 0e58199, with the testbench of the working tree
     - slice
     - whole sign-off, recorded
     - +0.006
     - 0
     - +0.011
     - 0
     - 0
     - 25,707 placed cells, 3,901 um2
     - `slice sign-off <slice-signoff.rst>`_
   * - top-run1
     - d6cf785
     - top
     - whole sign-off
     - -3.589 (shift), -0.033 (func)
     -
     - +0.011
     - 0
     - 0
     - 82,961 placed cells, 13,066 um2
     - `top sign-off <top-signoff.rst>`_
   * - flat-1
     - e811e59
     - both, flat
     - flat timing of the routed top with each slice's parasitics
     - func SS -0.013, FF +0.252
     -
     - +0.026 (SS), +0.010 (FF)
     -
     -
     - 55,873 registers
     - `top sign-off <top-signoff.rst>`_
   * - top-fix2
     - after e811e59, top rebuilt
     - top
     - sign-off slack, clocks, electrical, structure, equiv, rtl, crossings
     - met (slack 42 of 42 items)
     -
     - met
     - 0
     -
     -
     - `top sign-off <top-signoff.rst>`_
   * - flat-2
     - 3d95c37 and later, top rebuilt
     - both, flat
     - flat timing of the rebuilt top with each slice's parasitics
     - func SS +0.046, FF +0.281
     -
     - +0.014 (SS), -0.003 (FF)
     -
     -
     - 55,873 registers
     - `top sign-off <top-signoff.rst>`_
   * - top-fix3
     - 05819a3
     - top
     - sign-off crossings
     -
     -
     -
     -
     -
     - crossings 9 of 9 items
     - `top sign-off <top-signoff.rst>`_
   * - flat-3
     - 05819a3
     - both, flat
     - flat timing of the top rebuilt with the kept reset bypass, each slice's parasitics
     - func SS +0.046, FF +0.263
     -
     - +0.025 (SS), +0.010 (FF)
     -
     -
     - 55,873 registers
     - `top sign-off <top-signoff.rst>`_
   * - slice-run6
     - a605885
     - slice
     - whole sign-off
     - +0.006
     - 0
     - +0.011
     - 0
     - 0
     - 25,707 placed cells, 3,901 um2; gatesim passes, record misses one bench figure
     - `slice sign-off <slice-signoff.rst>`_
   * - top-fix4
     - 7134f59
     - top
     - layout with the hold repair changed (flow figures)
     - +0.035
     - 0
     - +0.005
     - 0
     -
     - 10,018 hold buffers, was 23,254
     - `top sign-off <top-signoff.rst>`_

   * - ir-1
     - 7134f59
     - top
     - own IR check (make check-ir-top) on the first grid
     -
     -
     -
     -
     -
     - VDD 4.37%, VSS 4.06% against 2.5%
     - `top power grid <top-power-grid.rst>`_

   * - ir-2
     - 39a150b
     - top
     - own IR check on the grid with denser M8 and the full bump lattice
     -
     -
     -
     -
     -
     - VDD 1.92%, VSS 1.58%
     - `top power grid <top-power-grid.rst>`_

   * - flat-4
     - 39a150b
     - both, flat
     - flat timing of the top with the new grid and hold repair
     - func SS +0.046, FF +0.279
     -
     - +0.009 (SS), +0.005 (FF)
     -
     -
     - 55,873 registers
     - `top sign-off <top-signoff.rst>`_

   * - mutants-seed2-2
     - 8c3f0fb
     - top
     - sign-off mutants, --seed 2, default draw, slice bench and mutants
     -
     -
     -
     -
     -
     - seed 2: 27 of 30; default: 29 of 30; slice 29 of 30
     - `mutants <mutants-top-1.rst>`_
   * - clean-1
     - 5dd470a
     - both
     - make signoff from a clean checkout; stopped after the top's electrical failure
     - +0.006 (slice), met (top)
     - 0
     - +0.011 (slice), met (top)
     - 0
     - 0
     - slice SIGNOFF PASS; top 20 checks passed, electrical failed
     - `make signoff <make-signoff.rst>`_

   * - top-fix5
     - 87e0b2a
     - top
     - sign-off slack and electrical on the top that keeps its port buffers
     - +0.029
     - 0
     - +0.001
     -
     -
     - slack 42 of 42, electrical 13 of 13
     - `make signoff <make-signoff.rst>`_

   * - flat-5
     - 87e0b2a
     - both, flat
     - flat timing of the same top
     - func SS +0.009, FF +0.269
     -
     - +0.001 (SS), +0.005 (FF)
     -
     -
     - 55,873 registers
     - `top sign-off <top-signoff.rst>`_

   * - ir-3
     - 87e0b2a
     - top
     - own IR check of the same top
     -
     -
     -
     -
     -
     - VDD 1.92%, VSS 1.66%
     - `top power grid <top-power-grid.rst>`_
   * - clean-2
     - 87e0b2a
     - both
     - make signoff from a clean checkout, with --record
     - +0.006 (slice), +0.029 (top)
     - 0
     - +0.011 (slice), +0.001 (top)
     - 0
     - 0
     - slice SIGNOFF PASS; top SIGNOFF OPEN (power, ir); 25,707 and 66,901 placed cells
     - `make signoff <make-signoff.rst>`_
   * - clean-3
     - 4da1cd3
     - both
     - make signoff from a clean checkout, with --record, signoff 1.6d
     - +0.006 (slice), +0.029 (top)
     - 0
     - +0.011 (slice), +0.001 (top)
     - 0
     - 0
     - slice SIGNOFF PASS; top SIGNOFF OPEN (power, ir); figures as clean-2
     - `make signoff <make-signoff.rst>`_
   * - handoff-1
     - edd9c34
     - both
     - hand-off views from the routed databases of clean-3 (``make handoff``)
     -
     -
     -
     -
     -
     - top Liberty within 1.3 ps of the routed top at 16 ports in each corner
     - `hand-off views <handoff-1.rst>`_
   * - top-power-1
     - 6e41e12
     - top
     - sign-off power and IR checks alone, on the routed top of clean-3
     -
     -
     -
     -
     -
     - 527.1 mW; IR drop VDD 2.21%, VSS 1.99% (limit 2.5%)
     - `top power and IR drop <top-power-1.rst>`_
   * - hold-1
     - 51ad43b
     - both
     - the flow's hold slack against sign-off's on the layouts of clean-3 (``make correlate-slice correlate-top``)
     -
     -
     -
     -
     -
     - differences up to 27 ps (placement), 28 ps (global routes), 10.6 ps (extraction)
     - `hold correlation <hold-1.rst>`_
   * - clean-4
     - 1ec2049
     - both
     - make signoff from a clean checkout, with --record, signoff 1.6d
     - +0.003 (slice), +0.051 (top)
     - 0
     - +0.009 (slice), +0.004 (top)
     - 0
     - 0
     - slice and top SIGNOFF PASS; 21,110 and 60,135 placed cells; hand-off step failed on the chain list
     - `make signoff <make-signoff.rst>`_, `hold repair <hold-2.rst>`_
   * - handoff-2
     - 1d39768
     - both
     - hand-off views of the layouts of clean-4 (``make handoff``)
     -
     -
     -
     -
     -
     - top Liberty within 1.4 ps of the routed top at 16 ports in each corner, chains as in handoff-1
     - `hand-off views of clean-4's layouts <handoff-2.rst>`_
   * - clean-5
     - 1d39768
     - both
     - make signoff from a clean checkout, with --release, signoff 1.6d
     - +0.003 (slice), +0.051 (top)
     - 0
     - +0.009 (slice), +0.004 (top)
     - 0
     - 0
     - slice and top SIGNOFF PASS under the release bars, figures as clean-4; release 1.0
     - `make signoff <make-signoff.rst>`_
   * - slice-ports-1
     - 4f0b2f8
     - slice
     - synthesis, testbench and equivalence after each slice input was given one register or one gate
     -
     -
     -
     -
     -
     - 16,239 cells synthesized (16,311 before), benches and equivalence pass, idle latency 10 cycles
     - `slice port registers <slice-ports-1.rst>`_
   * - decap-1
     - 22e8ce5
     - cells
     - the kit's decap cells simulated from their transistor netlists at TT, SS and FF
     -
     -
     -
     -
     -
     - 0.560 to 5.360 fF (RVT, TT)
     - `decap capacitance <decap-1.rst>`_
   * - clock-entry-1
     - b573f07 on 1d39768
     - top
     - routed top with ``core_clk`` on the south edge against release 1.0's north entry, flow and flat timing
     - +0.105 (flow)
     - 0
     - +0.008 (flow)
     -
     -
     - port registers clocked 78 ps earlier at SS, 53 ps at FF; clock network +0.08 mW
     - `clock entry <clock-entry-1.rst>`_
   * - input-hold-1
     - 2c35505 (B), 9254ac2 (C)
     - top
     - hold of every input without a driving cell (``make check-input-hold``) on release 1.0 and after the fix
     -
     -
     - worst input -16.1 ps (1.0), +26.5 (B), +30.0 (C) without a driver
     -
     -
     - 16 ingress inputs missed at SS on release 1.0, none after
     - `input hold <input-hold-1.rst>`_
   * - scan-routed-1
     - da4a190
     - both
     - shift of every chain of both routed netlists with fast-corner delays (``make check-scan-routed``)
     -
     -
     -
     -
     -
     - all chains shift; dropped, inverted and swapped links and a late clock buffer are caught
     - `routed scan shift <scan-routed-1.rst>`_
   * - handoff-3
     - da4a190
     - both
     - the slice's Liberty against its routed ports, clock insertion of both Liberty views, port register latency
     -
     -
     -
     -
     -
     - slice Liberty within 0.6 ps of the routed slice at each corner
     - `hand-off views, slice <handoff-3.rst>`_
   * - shift-timing-1
     - e013a76
     - top
     - flat shift timing with both clocks timed as one, and the lockup link
     - +0.333 (shift, flat)
     - 0
     - +0.011 (shift, flat)
     -
     -
     - link out of the latch +5.175 setup, +4.649 hold at SS; core_clk may lag ring_clk by 4.6 ns, lead by 0.25 ns
     - `shift timing <shift-timing-1.rst>`_
   * - clean-6
     - e013a76
     - both
     - make signoff from a clean checkout, with --record, stopped at the feed-point check
     - +0.044 (slice)
     - 0
     - +0.009 (slice)
     - 0
     - 0
     - slice SIGNOFF PASS; the top's feed points had moved with the smaller slice
     - `make signoff <make-signoff.rst>`_
   * - clean-7
     - 34f0cb8; top sign-off again at 6eb1bce and its audits at efa0661, same build
     - both
     - make signoff from a clean checkout, with --record, signoff 1.6d; the top's sign-off run again after the session stop, its four audit checks with patience 3
     - +0.044 (slice), +0.042 (top)
     - 0
     - +0.009 (slice), +0.012 (top)
     - 0
     - 0
     - slice SIGNOFF PASS; top: 25 checks passed in the rerun, the 4 audit checks in their own rerun with patience 3; 20,643 and 62,286 placed cells; top 525.88 mW, IR 2.21% / 1.97%
     - `make signoff <make-signoff.rst>`_
   * - clean-8
     - 6e37371
     - both
     - make signoff from a clean checkout, with --release, signoff 1.6d
     - +0.044 (slice), +0.042 (top)
     - 0
     - +0.009 (slice), +0.012 (top)
     - 0
     - 0
     - slice and top SIGNOFF PASS under the release bars, figures as clean-7; release 1.1
     - `make signoff <make-signoff.rst>`_
   * - abstract-1
     - c4b2355
     - both
     - each level's LEF against release 1.1's summary (``make check-abstract``), on releases 1.1 and 1.0
     -
     -
     -
     -
     -
     - 1.1 no difference; 1.0 438 (slice) and 3,421 (top) differences, width 54 nm larger at both levels
     - `abstract comparison <abstract-1.rst>`_
   * - memhold-1
     - a1eea1a
     - both
     - slice routed and judged with sign-off's slack and sdc checks; top routed on it, flat timing
     - +0.045 (slice), +0.057 (top, flow)
     - 0
     - +0.012 (slice), +0.013 (top, flow)
     - 0
     - 0
     - memory checks derated to 55 ps; worst memory pin +0.0135 hold at FF; slice 21,081 cells and 10 macros
     - `memory-pin margins <memhold-1.rst>`_
   * - test-clocking-1
     - 6e37371 layouts, checks of the scantime branch
     - both
     - capture timing of the routed top, scan_en and test_mode timed in shift, routed shift at SS and FF
     - +2.168 (scan_en, slice)
     - 0
     - +0.070 (test_mode, flat)
     -
     -
     - capture from one net misses hold by up to 0.306 ns at SS, 89 flops to mask; every routed shift passes at SS and FF
     - `test clocking <test-clocking-1.rst>`_
   * - spares-1
     - a437f93
     - both
     - final, from clean-8's layouts; slice sign-off --only structure, equiv, rtl, placement, crossings and slack, clocks, electrical; top --only placement, structure and slack, electrical
     - +0.031 (slice), +0.048 (top), +0.034 (flat)
     - 0
     - +0.005 (slice), +0.010 (top), +0.010 (flat)
     - 0
     - 0
     - 448 spare cells in the slice and 1,701 at the top, 1.3% of each level's cell area; 21,084 and 64,395 placed cells
     - `spare cells <spares-1.rst>`_
   * - clocknet-1
     - a0b20a2
     - both
     - GDS and views of both levels; sign-off routing, antenna and drc of the slice, routing and antenna of the top
     - +0.026 (slice), +0.074 (top), +0.073 (flat)
     - 0
     - +0.011 (slice), +0.013 (top), +0.010 (flat)
     - 0
     - 0
     - clock trunk rule on 136 of 378 (slice) and 836 of 2,097 (top) clock nets, their coupling 72% and 46% lower
     - `clock trunk rule <clocknet-1.rst>`_
   * - scan-chains-1
     - f24b90f
     - top
     - GDS, on the slice of clean-8; sign-off slack, structure and crossings
     - +0.030 (func), +0.586 (shift); sign-off +0.045 (func); flat +0.025
     - 0
     - +0.013 (both modes); sign-off +0.010; flat -0.005 at FF, a miss
     - 0
     - 0
     - 44 scan chains, the longest 1,469 flops; release 1.1's pins unchanged, 72 scan pins added; clock offset
       between the levels -62.4 ps at SS, outside the 55.6 ps window
     - `scan chains <scan-chains-1.rst>`_
   * - ir-bumps-1
     - 09e3e5c on the layouts of 6e37371
     - top
     - sign-off power and IR checks alone, with the bump lattice moved by half a pitch
     -
     -
     -
     -
     -
     - TT: VDD 2.21% / VSS 1.97% nominal, 2.04% / 1.81% moved in x and y; SS nominal 2.73% / 2.43%, over 2.5%; x, y and FF only estimated
     - `IR drop against the bump lattice <ir-bumps-1.rst>`_
   * - merge-1
     - 33d5976 (top a), 1b27a16 (top b)
     - both
     - slice: whole sign-off; top a: whole sign-off, all ended checks but electrical passed, routing check not ended; top b: the 12 IR cases and own checks
     - +0.035 (slice), +0.077 (top a)
     - 0
     - +0.006 (slice), +0.012 (top a)
     - 0
     - 0 (sign-off DRC, slice and top a)
     - slice 21,758 placed cells; top slew miss at one pin; IR at most 2.31% (SS, in phase)
     - `release 1.2 changes together <merge-1.rst>`_
   * - feeds-1
     - 44d4f63
     - top
     - sign-off slack and electrical only, and own checks
     - +0.035
     - 0
     - +0.013
     - 0
     - 0 (router)
     - slice chain feeds at most 0.250 ns of slew (router, SS); top Liberty input hold margin at least +8.1 ps
     - `slice chain feeds and Liberty input hold <feeds-1.rst>`_
   * - clean-9
     - 4d603d3
     - both
     - record run from a clean checkout (``make signoff SIGNOFF_ARGS=--record``); slice SIGNOFF PASS, top SIGNOFF FAIL on a routing check that crashed out of memory, 28 checks passed; the routing check alone then passed
     - +0.035 (slice), +0.035 (top)
     - 0
     - +0.006 (slice), +0.013 (top)
     - 0
     - 0 (sign-off DRC)
     - 21,758 and 63,251 placed cells; power 62.58 / 525.59 mW; IR 0.24% / 1.91% (TT), 2.31% at most (SS)
     - `record run of release 1.2 <clean-9.rst>`_
   * - clean-9-checks
     - layouts of 4d603d3 (clean-9), checks of 04276e9
     - both
     - hand-off views and the own checks on clean-9's layouts, no sign-off
     - +0.045 (flat, func)
     - 0
     - +0.014 (flat)
     -
     -
     - hand-off reports as clean-9's; ``make check-targets-top`` fails on the order of the scan pins over the
       slices, a fault of the check
     - `own checks on clean-9's layouts <clean-9-checks.rst>`_
   * - clean-10
     - 0724799
     - both
     - release run from a clean checkout (``make signoff SIGNOFF_ARGS=--release``), signoff 1.6d; slice and top SIGNOFF PASS under the release bars, every recorded figure equal to clean-9's; layouts byte-identical to clean-9's
     - +0.035 (slice), +0.035 (top)
     - 0
     - +0.006 (slice), +0.013 (top)
     - 0
     - 0 (sign-off DRC)
     - 21,758 and 63,251 placed cells; power 62.58 / 525.59 mW; IR 0.24% / 1.91% (TT); release 1.2
     - `release run of release 1.2 <clean-10.rst>`_
   * - clean-11
     - 685b1bc
     - both
     - record run from a clean checkout (``make signoff SIGNOFF_ARGS=--record``), signoff 1.6d; the ring node's
       core-reset mend, the top laid out again; slice and top SIGNOFF PASS; slice layout byte-identical to release 1.2's
     - +0.035 (slice), +0.043 (top)
     - 0
     - +0.006 (slice), +0.014 (top)
     - 0
     - 0 (sign-off DRC)
     - 21,758 and 64,148 placed cells; power 62.58 / 525.81 mW; IR 0.24% / 1.91% (TT)
     - `record run of the ring node mend <clean-11.rst>`_
   * - mutants-top-2
     - 4af9b10
     - top
     - sign-off bench and mutants with the testbench that catches the ring node mend's mutant
     -
     -
     -
     -
     -
     - default draw 29 of 30, control 20 of 20
     - `mutants <mutants-top-1.rst>`_
   * - alloc-order-1
     - 3f99684
     - top
     - the twelve runs on the design and on a copy with the allocator's round-robin mask fault
     -
     -
     -
     -
     -
     - design 12 of 12 passed; the copy fails stall and workload (2,137 slots per 1,000 cycles)
     - `allocator turn order <mutants-top-1.rst>`_
   * - mutants-top-3
     - 3f99684
     - top
     - sign-off bench and mutants with the testbench that checks the allocator's turn order
     -
     -
     -
     -
     -
     - default draw 29 of 30, control 20 of 20
     - `mutants <mutants-top-1.rst>`_
