Zilina-LTR integration
======================

The router is delivered as two hardened levels. The slice ``ltr_slice`` is hardened once, and the top ``ltr_top``
places it eight times as ``u_slice_0`` to ``u_slice_7``, in index order from west to east and unmirrored. The top's
ports are defined in the interface specification. The slice's ports are internal to the router and are given here
for the top's integration and for anyone who reads the slice's hand-off views.

Slice ports
-----------

Each slice port is registered within a few micrometres of its pin on the slice side, and the top drives and samples
it from registers. The slice gets 30% of the core period at its pins and the top 70%.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a register in the top. The slice registers it once more beside its pin
       and then fans it out. All slice flip-flops use a synchronous reset because the ASAP7 scan flip-flops have no
       asynchronous one.
   * - ``scan_en``
     - in
     - scan shift enable, to the test enable of the clock gates
   * - ``test_mode``
     - in
     - unused in the slice
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains, stitched by the flow. ``scan_out`` is tied to 0 in the RTL.
   * - ``in_valid``, ``in_task[111:0]``, ``in_home[1:0]``
     - in
     - a task from the top's crossbar output register. ``in_home`` is the hash-home engine within the slice.
   * - ``in_credit``
     - out
     - one-cycle pulse from a register at the pin, one for each task that leaves the slice input register or FIFO.
       It comes in the cycle after the task is granted a directory slot.
   * - ``mig_valid``, ``mig_region[27:0]``, ``mig_owner[1:0]``, ``mig_remove``, ``mig_drop``
     - in
     - an update from the top's migration router. ``mig_owner`` is ``engine[1:0]`` of the update, ``mig_remove`` is
       its ``op``, and ``mig_drop`` marks an update whose engine is not in this slice.
   * - ``mig_credit``
     - out
     - one-cycle registered pulse for each entry freed in the slice's 2-entry migration queue
   * - ``dir_init``
     - in
     - one-cycle pulse that starts the directory initialization walk again. The top sends it only while the slice
       is idle, for a hash-mask change.
   * - ``init_busy``
     - out
     - registered, high during reset and during the initialization walk (256 writes of the all-zero code word to
       both directory macros)
   * - ``dir_idle``
     - out
     - registered, high when the input register, FIFO and migration queue are empty and no lookup or update is in
       flight between its slot grant and its lookup result. Tasks that wait behind a full queue at the end of the
       lookup pipeline are allowed.
   * - ``reg_valid``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - one register access, with a one-cycle pulse on ``reg_valid``. Only one access is outstanding at a time.
   * - ``reg_done``, ``reg_rdata[31:0]``
     - out
     - one-cycle pulse that answers the access 2 to 4 cycles after ``reg_valid``, with ``reg_rdata`` valid in the
       same cycle
   * - ``disp<j>_valid``, ``disp<j>_task[111:0]``
     - out
     - dispatch to engine j of the slice (j = 0 to 3), which is quadrant engine 4s + j, as the interface
       specification's dispatch ports
   * - ``disp<j>_credit``
     - in
     - credit return from engine j, as the interface specification's dispatch ports

Credits between top and slice
-----------------------------

Tasks and updates cross from the top to a slice over credits. The top holds one counter per slice for each.

.. list-table::
   :header-rows: 1

   * - Link
     - Counter starts at
     - Returned by
   * - task, ``in_valid``
     - ``INGRESS_FIFO_DEPTH`` + 1
     - ``in_credit``
   * - update, ``mig_valid``
     - 2
     - ``mig_credit``

The task counter starts one above the FIFO depth because the slice input register holds its task while the FIFO is
full and so counts as one more entry. The top sends a task or update only while its counter is above 0. The sizes
are given in the specification, section Sizes, and are included in both levels from the same file.

Resets and the directory
------------------------

After ``rst_n`` is released the slice runs its initialization walk, and the top keeps its ingress and migration
ports closed until all slices have lowered ``init_busy``. For a hash-mask change the top closes those ports, waits
until all slices assert ``dir_idle`` and the top's pipelines are empty, switches the masks, pulses ``dir_init``
and waits again for ``init_busy`` to fall. The engines' receive buffers and credit logic must be reset by the same
``core_rst_n`` as the router.

Slice pin order
---------------

All slice signal pins are on the south edge and alternate between M5 and M3, spread evenly in the order below from
west to east. Buses run from bit 0 upward. The order is kept in the project's slice pin order file, which the
floorplan script reads.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - dispatch 0 and 1
     - ``disp0_*``, ``disp1_*`` (valid, task, credit)
     - 228
   * - crossbar
     - ``in_valid``, ``in_task``, ``in_home``, ``in_credit``
     - 116
   * - clock, reset, test
     - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
   * - migration
     - ``mig_valid``, ``mig_region``, ``mig_owner``, ``mig_remove``, ``mig_drop``, ``mig_credit``
     - 34
   * - register bus
     - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_done``, ``reg_rdata``
     - 75
   * - directory control
     - ``init_busy``, ``dir_idle``, ``dir_init``
     - 3
   * - dispatch 2 and 3
     - ``disp2_*``, ``disp3_*`` (valid, task, credit)
     - 228

The slice brings its supply pins out on M6.

Top pin order
-------------

The south edge carries the ingress, dispatch and migration pins in the engine array's order. The north edge carries
the ring, clock, reset and test pins. Each slice is placed directly above its dispatch pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Pins
   * - south
     - dispatch ports of engines 0 to 15 (below slices 0 to 3)
     - 1,824
   * - south
     - ingress ports 0 to 7 and the migration port (below the central region)
     - 978
   * - south
     - dispatch ports of engines 16 to 31 (below slices 4 to 7)
     - 1,824
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 152

Within a port the valid comes first, then the record from bit 0 upward, then the ready or credit. The power mesh on M8
and M9 is fed at the points on M9 that the top's sign-off configuration lists.

Memory list
-----------

The flow's setup step builds the memory list from the macros installed with the ASAP7 kit and drops the withdrawn
``fakeram_256x128``. It also leaves out any macro without a Liberty view for the corners. Synthesis and the layout
take macros only from this list, and a netlist check fails on any instance of the withdrawn shape.

The router instantiates only ``fakeram_256x64``, ten in each slice and none in the top. Each macro is ``u_ram``
inside an ``ltr_sram_256x64`` wrapper, and the wrappers are named by use so that the floorplan finds them by query.

.. list-table::
   :header-rows: 1

   * - Wrapper instance
     - Use
     - Per slice
   * - ``u_dir_ram_0``, ``u_dir_ram_1``
     - directory words 0 and 1
     - 2
   * - ``g_engine[j].u_queue.u_ram_low``, ``g_engine[j].u_queue.u_ram_high``
     - queue of engine j, record bits 55 to 0 and 111 to 56
     - 8

The kit gives the macro a typical Liberty view only. It stands for all corners, with a 10% derate, so timing figures
that involve a macro are estimates.

Hand-off views
--------------

Each level is handed off with the views below, made from its final routed layout.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - with the macros merged
     - with the slices and macros merged
   * - LEF
     - abstract for the top
     - abstract
   * - Liberty
     - one per corner, from an SDC without driving cells
     - one per corner
   * - netlist
     - with scan chains
     - with scan chains, slices as instances
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``constraints/ltr_slice.sdc``
     - ``constraints/ltr_top.sdc``

``make views-slice`` builds the slice's views and ``make gds-top`` the top's GDS. The top's SPEF is the one
extraction that the finish stage writes (``build/pnr/ltr_top/final.spef``), because the kit has one set of RC rules.

Building
--------

Generated files go under ``build/``. The steps so far are these make targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``setup``
     - memory list in ``build/setup/``
   * - ``synth-slice``
     - slice netlist in ``build/synth/slice/``, with the shape check and the SLVT share
   * - ``synth-top``
     - top netlist in ``build/synth/top/``, with the slice as a black box
   * - ``check-shape``
     - shape check on all netlists built, after it is seen to reject a bad netlist
   * - ``eq-slice``
     - equivalence of the slice netlist with the RTL
   * - ``early-slice``, ``early-top``
     - early sign-off on the placed layout, or on the netlist before placement
   * - ``validate``, ``lock``
     - reads the sign-off configurations and compares the locked limits
   * - ``place-slice``, ``route-slice``, ``views-slice``
     - the slice through detailed placement, routing and its hand-off views
   * - ``place-top``, ``route-top``, ``gds-top``
     - the top through detailed placement, routing and its GDS merged with the slices'
   * - ``bench``, ``bench-depth``, ``model``
     - the testbench runs, the workload at FIFO depths 4 and 12, and the Murphi models
   * - ``check-scan-slice``, ``check-scan-top``, ``check-xprop``, ``check-ir-top``, ``check-targets``,
       ``flat-timing``
     - the project's own checks
   * - ``power-sources``, ``check-power-sources``
     - copies the top's feed points from the power-grid step into the sign-off configuration, and checks the copy
   * - ``ci``, ``signoff``
     - the landing checks, and every level from a clean build to GDS with the sign-off command and the own checks

``make synth-slice INGRESS_FIFO_DEPTH=4`` (or 12) builds the slice with that FIFO depth in a folder of its own.
