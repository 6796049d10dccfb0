Slice sign-off
==============

Five whole runs of ``signoff run signoff/ltr_slice.toml`` took the slice from its first routed layout to a layout
whose timing, routing, DRC, LVS and IR drop pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Failures
     - Cause and fix
   * - slice-run1
     - +0.026
     - +0.004
     - netlist reads, parasitics of 166 nets, 97 ports without a buffer, clock slew 64.2 ps at TT (limit 60)
     - the scan-enable tree gave cells and nets the same names, so the final netlist could not be read; ports were
       unbuffered; the SRAMs loaded the register leaves. The flow renames the nets, buffers the ports and gives
       every SRAM its own copy of a leaf buffer.
   * - slice-run2
     - +0.002
     - +0.013
     - rtl: 950 registers differ
     - the layout came from a netlist older than the RTL; rebuilt
   * - slice-run3
     - +0.018
     - +0.000
     - structure (unread test_mode), record
     - hold margin raised to 25 ps at the clock stage
   * - slice-run4
     - +0.006
     - +0.011
     - gatesim (one run from one random start), structure, record
     - test_mode listed under [[allow]] with its reason; gatesim traced below

slice-run5 repeated slice-run4's layout with ``--record``. Every check but gatesim passed, mutants included::

  SIGNOFF FAIL ltr_slice (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Lines of slice-run4::

  figures: setup_slack_ns=0.006206 hold_slack_ns=0.011307 ir_drop_pct=0.253 router_violations=0
           drc_violations=0 clock_skew_ns=0.0436 clock_latency_ns=0.314 power_mw=62.74 placed_cells=25707
  fail gatesim final/test=reset_both,seed=3: fails from seed3: slice 2 UPDATE_DROPPED read 1, expected 2

The gatesim failure was traced in a rebuilt copy of the sign-off command's gate-level bench with the same seeds.
The routed slice counted the drop six cycles after the update was accepted, as the RTL does, but the testbench had
read ``UPDATE_DROPPED`` about 3 ns before that update reached the migration port and compared the answer with a model
that had counted it meanwhile. The RTL failed the same way from 7 of 200 random starts. The model now lets a drop from
the last 48 cycles count or not, which the interface specification now states, and the 200 starts and the failing
gate-level run then passed.

slice-run6 ran the whole sign-off again on the same layout with the fixed testbench (commit a605885). Gatesim
passed all 25 items and failed only because its pending row was still listed, and record failed on one bench figure
that the testbench fix had moved::

  FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row ltr_slice:gatesim: remove the row
  FAIL  record       34 of 35 items passed
        fail bench_register_accesses: 145, recorded as 73 (within 1.46)
  SIGNOFF FAIL ltr_slice (not signed off): 26 passed; failed: gatesim, record

The row was removed. The figures are renewed by the next whole run with ``--record``.

The setup margin is thin. The hold margin at the clock stage cost about 5,600 hold buffers, a fifth of the slice's
cells. The kit ships no layout for the SRAM macro, so the macros are empty cells in the GDS and the decks take them
as their LEF pins. The sign-off figure ``utilisation_pct`` reads 229% because its core area counts only the rows
between the macro columns. The project's own figure, standard-cell area over the core outside the macros, is in the
targets check.

.. image:: ../doc/images/slice.png
   :alt: routed slice, macros in two columns on the west and east edges, logic in the channel between them

The routed slice of slice-run5, drawn by OpenROAD in ``make views-slice`` and reduced by ``make pictures``.
