First synthesis and the FIFO depth
==================================

Both levels were synthesized at the slow corner with LVT as the base flavour, registers kept by name and polarity,
and the instantiated clock gates kept. The slice was synthesized at the three FIFO depths to choose
``INGRESS_FIFO_DEPTH``, which the specification names as the area lever between 4 and 12.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - SLVT
     - Worst slack, ideal clocks
   * - slice, depth 4
     - 15,365
     - 3,844
     - 4.7%
     - -0.047 ns
   * - slice, depth 8
     - 16,235
     - 4,300
     - 4.9%
     - -0.057 ns
   * - slice, depth 12
     - 17,106
     - 4,756
     - 3.7%
     - -0.077 ns
   * - top, slices as black boxes
     - 43,446
     - 16,839
     - 1.7%
     - -0.116 ns

Each FIFO entry costs about 217 cells, so no accepted depth brings the slice near its estimate of 27,000 cells. Depth
12 is the nearest, and it was chosen. It also gives the sustained workload the most margin in the allocator's cycle
model. The slice is below its estimate because the queues live in the macros and the datapath is narrow. It was
neither padded nor cut.

The top is far above its estimate of 16,000 cells. The 12-entry ingress buffers hold about 11,200 flops and the
skids another 1,800, and every flop is a cell. The buffers were deepened from the plan's 8 entries because the plan's
depth cannot sustain the required rate (the specification, section Top units). The top stays below 1.5 times the
specification's planned 32,000 cells.

The worst slack here comes from the synthesis tool's wire estimate without repair. Placement, the clock tree and
repair changed it, and the later runs give the figures that count.
