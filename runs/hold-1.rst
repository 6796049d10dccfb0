hold-1: hold timing of the flow against sign-off
================================================

The layouts of clean-3 (commit 4da1cd3) carried 6,099 hold buffers in the slice and 8,887 in the top, 57,679 of the
block's 272,557 placed cells. The slice's flow kept 25 ps of hold margin after the clock tree and 20 ps on global
routes, because an earlier run had read hold up to 10 ps worse at sign-off than in the flow behind the clock gates.
This run measures that difference at each point where the flow repairs hold, on the same routed layouts, with
``make correlate-slice`` and ``make correlate-top`` (scripts of commit 51ad43b, sign-off reports of clean-3, FF,
mode func).

Cause
-----

The flow's timer and sign-off's agree when they read the same parasitics. With sign-off's own SPEF of the slice
(``SPEF=build/signoff/ltr_slice/parasitics/FF.spef`` and ``SIGNOFF_MODE=func`` given to ``flow/ltr_slice/correlate.tcl``)
the flow's hold slack equals sign-off's to 0.1 ps at the 40 worst ends, and the median difference over all 10,302
ends is 0.0 ps. The differences come from the parasitics that the flow reads at each point.

- Placement estimates take every clock wire at the resistance of M5. They put the clock at the flops behind the
  FIFO's twelve clock gates 17 to 26 ps earlier than sign-off does, against 6 to 14 ps at the other registers.
  Almost all of the error is in the clock: with each end's clock error taken out, the flow and sign-off agree to
  4.6 ps.
- Global routes put the clock wires on their layers, and the spread of clock arrivals falls to 9 ps.
- The router's extraction gives about 12% more capacitance than sign-off's extraction (median ratio 0.883 over the
  slice's 26,592 nets, 0.693 to 0.954 from the 5th to the 95th percentile, resistance within 2%), so sign-off reads
  hold up to about 10 ps worse on the routed layout. Neither the extraction's coupling settings nor the via
  resistances changed that ratio.

.. list-table:: flow's hold slack minus sign-off's at the ends under 40 ps at sign-off, 99th percentile / largest
   :header-rows: 1

   * - Parasitics
     - Slice, SI pins
     - Slice, other ends
     - Top, SI pins
     - Top, other ends
   * - placement estimates
     - 17.3 / 26.0 ps
     - 24.2 / 27.2 ps
     - 8.3 / 36.1 ps
     - 21.0 / 30.9 ps
   * - global routes
     - 9.7 / 19.3 ps
     - 13.5 / 17.8 ps
     - 8.8 / 19.7 ps
     - 11.0 / 28.2 ps
   * - router's extraction
     - 7.8 / 10.0 ps
     - 9.7 / 10.6 ps
     - 4.2 / 7.9 ps
     - 7.3 / 10.1 ps

A few of the slice's ends, hold slack in ps at FF:

.. list-table::
   :header-rows: 1

   * - End
     - Placement
     - Global routes
     - Extraction
     - Sign-off's SPEF in the flow
     - Sign-off
   * - ``u_fifo.g_entry[1].entry[7]$_DFF_P_/SI``
     - 29.3
     - 21.6
     - 18.6
     - 11.3
     - 11.3
   * - ``u_fifo.g_entry[7].entry[36]$_DFF_P_/SI``
     - 26.4
     - 22.5
     - 20.9
     - 13.2
     - 13.1
   * - ``u_fifo.g_entry[0].entry[92]$_DFF_P_/SI``
     - 46.4
     - 31.4
     - 22.6
     - 20.4
     - 20.3
   * - ``u_fifo.g_entry[7].entry[54]$_DFF_P_/D``
     - 54.3
     - 43.7
     - 36.9
     - 27.1
     - 27.1

The old margins were each larger than the difference at their point. With 25 ps after the clock tree, 4,012 of the
slice's ends fell under the margin and took 5,583 buffers, where a trial of the same stage with no margin found 601
ends that missed. Of the slice's 6,099 hold buffers, 5,141 sat on scan links: 3,913 on 2,437 links between flops
behind different clock gates and 1,228 on 894 links within one gate's branch. In the top, 13,730 of the 17,382
flop-to-flop links ran between flops behind different clock gates, and 5,083 of the 5,124 buffered links were of
that kind.

Fix
---

- Hold is repaired after the clock tree only where it misses, on global routes with the 99th percentile above
  (12 ps in the slice, 10 ps in the top with 8 ps at SI pins), and on the routed layout with the largest
  difference of the extraction (10 ps, 8 ps at the top's SI pins). The specification's section Hold margins
  gives the derivation.
- Each scan chain runs through the flops of one clock gate at a time.
- The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are offered to hold repair alone, with a slew repair after it.

The layouts that result are judged in run clean-4.

Not checked
-----------

The correlation was measured at FF in mode func only, which is where hold is tightest. The spread at SS and TT was
not measured. The capacitance ratio was measured on the slice alone.
