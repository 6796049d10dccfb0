Top placement
=============

The top was placed with the eight slices as abstracts written from the placed slice (typical-only SRAMs and no
routed slice yet, so every figure here is an estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 672.84 x 265.68 um, 2.53:1
   * - channels between slices
     - 11.88 um (at most 12)
   * - central region
     - 95.3 um wide, 39.4% of it used by the top's cells
   * - south strip
     - 40.5 um
   * - worst setup slack, global placement
     - -0.425 ns
   * - worst setup slack, after scan stitching
     - -0.709 ns
   * - worst setup slack, detailed placement
     - +0.019 ns, ideal clocks
   * - global route
     - 0 overflow, tightest spot 118% in the strip at (257.6, 38.8) um

The stitched chains at first missed by 0.709 ns on paths from ``scan_en`` into the slices, whose timing view carries
a 426 ps setup on that pin. ``scan_en`` is held at 0 in the functional mode and timed at 10 ns in shift, so the flow
drops its setup check at the functional period (sign-off's modes hold or slow it, so the exception is the flow's
alone). With that check dropped, detailed placement reached +0.019 ns.

Not checked in this run: the clock tree, hold after the tree, IR drop, and routing beyond the global router's
congestion map.
