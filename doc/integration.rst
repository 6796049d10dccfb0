Zilina-LTR integration
======================

The router is delivered as two hardened levels. The slice ``ltr_slice`` is hardened once, and the top ``ltr_top``
places it eight times as ``u_slice_0`` to ``u_slice_7``, in index order from west to east and unmirrored. The slice
has 21,758 placed cells and the top 63,251 of its own, spare cells included, so the router has 237,315 placed cells
in all (clean-9, the record run of release 1.2, and clean-10, its release run; release 1.1 had 20,643, 62,286 and
227,430). The top's ports and
their behaviour are defined in the interface specification, and this document adds what a chip integrator needs to
place, power and time the router. The slice's own ports are given as well, for readers of the slice's views.

Measured figures name the run that made them. The runs are listed in the project's table of runs. Figures that rest
on the memories' typical-only timing view are marked as estimates.

Hand-off views
--------------

``make handoff`` writes every view of both levels from their final routed databases and collects them in one
folder for each level, ``build/handoff/ltr_slice`` and ``build/handoff/ltr_top``. Make builds the routed databases
first where they are missing or out of date. The target runs at most eight threads a session, and ``make -j2
handoff`` runs two sessions side by side. Each folder contains the files below, with ``L`` for the level's name.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``L.gds``
     - the routed layout merged with the kit's cells, and at the top with the slice's own GDS
   * - ``L.lef``
     - abstract: size, signal pins on their layers, supply pins, and an obstruction over every layer in use
   * - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - timing model of each corner
   * - ``L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``
     - parasitics extracted from the routed layout
   * - ``L.v``
     - netlist with the stitched scan chains, the top with the slices as instances of ``ltr_slice``
   * - ``L_lvs.v``
     - the same netlist with the supply pins ``VDD`` and ``VSS`` of every instance, for LVS
   * - ``L_func.sdc``, ``L_shift.sdc``
     - the constraints of each sign-off mode, written as the router and sign-off read them
   * - ``L.chains``
     - the scan chains in shift order
   * - ``L.spares``
     - every spare cell with its cell name, cluster, kind and place, and the largest distance to a spare of each kind
   * - ``L.pins``
     - the pin order that the floorplan reads, a copy of ``flow/pins/L.pins``
   * - ``memories.tcl``
     - the memory list that synthesis and layout read, a copy of ``build/setup/memories.tcl``
   * - ``ltr_top.capture_mask``
     - at the top only, the flops whose capture is not valid when both clock pins are pulsed together (see Test)

Each timing model is written in a session that loads only its own corner, because with several corners loaded every
model takes the slow corner's clock-to-output, which hides hold misses at the next level up. The models are written
from the constraints without the input driving cell, whose delay would otherwise be counted into every arc. They are
also written with ``scan_en`` and ``test_mode`` free, as the layout leaves them, so their arcs from those two ports
serve the shift mode. In func both must be held at 0, as the func constraints do by case analysis. The top's model
takes each slice copy from the slice's model of the same corner, so the top's routed timing, and with it the top's
model, contains paths inside the slices only as the slice's model gives them. Flat timing across both levels is the
project's own check (``make flat-timing``).

The kit has one set of RC rules, so the three SPEF files of a level give every net the same total capacitance. They
differ only in how the extraction numbered and split the nodes of a few nets, at most 23 of the top's 66,752 and 15
of the slice's 22,228 (clean-9, compared in run clean-9-checks). The kit also ships no layout of ``fakeram_256x64``,
so the memories are empty cells in the GDS that DRC and LVS take as their LEF pins.

The constraint files choose their mode from the environment variable ``SIGNOFF_MODE``. The delivered SDC of each
mode was written from them with the routed parasitics loaded at the slow corner, which fixes the reference register
that each port delay counts from (see Port budgets). Sign-off picks that register again at each corner.

The scan chain file has one line per chain (``chain K IN OUT flops N inverting yes|no``, with the chain's input
and output port), followed by one line for each flop or lockup latch from the input to the output. Names inside a
slice copy carry the instance name with a ``/``, as in ``u_slice_3/g_engine[0].u_dispatch.disp_valid$_DFF_P_``.

``make handoff`` also times the top's model against the top's routed timing at the worst port of each interface
(see Port budgets). The reports are in ``build/handoff/reports``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source in func
     - Period in func
     - Source in shift
     - Period in shift
   * - ``core_clk``
     - ``core_clk``
     - the quadrant's core clock
     - 1.111 ns
     - the tester's shift clock
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - the register ring's clock
     - 10 ns
     - the same shift clock as ``core_clk``
     - 10 ns

In func the two clocks are asynchronous. In shift both pins must carry the same clock, because chain 5 passes from
the ring-domain flops into the core domain through a lockup latch, and the shift constraints time the two domains as
one clock. The latch (``DLLx1``, open while ``ring_clk`` is low) hands each bit on half a period after the ring flop
launched it, so the link out of the latch has 5.14 ns of setup and 4.68 ns of hold slack at SS (4.78 ns of hold at
FF). The ``core_clk`` pin may therefore lag ``ring_clk`` by up to 4.68 ns. It may lead it by at most 0.24 ns at FF
(0.42 ns at SS), a limit set not by the latch but by the hold of the functional paths from core-clock to ring-clock
flops, which the shift constraints still time although ``scan_en`` keeps their D pins from being captured (clean-9,
``make flat-timing``). In shift, driving both pins from one net keeps well inside both limits. A capture cycle must
not pulse both pins together from one net (see Test). The SDC clock names equal the port names. Setup uncertainty is
33 ps and hold uncertainty 8 ps, with 5% OCV derates on cells and nets and 10% on the memories' delays and on their
setup and hold checks.

Each level's clock tree starts at its clock pin. ``core_clk`` enters the top on the south edge at the centre of the
central region, beside the port registers and the slices' clock pins. The delivered Liberty of each level gives the
insertion delay of each clock pin as its ``min_clock_tree_path`` and ``max_clock_tree_path`` tables, in ps for a
rising edge at an input transition of 0 and of about 310 to 320 ps (clean-9, ``make clock-insertion``).

.. list-table::
   :header-rows: 1

   * - Level, pin
     - SS, min to max
     - TT, min to max
     - FF, min to max
   * - top, ``core_clk``
     - 402.6 to 489.4 (434.3 to 521.1)
     - 301.9 to 372.8 (323.3 to 394.2)
     - 245.4 to 308.2 (259.7 to 322.5)
   * - top, ``ring_clk``
     - 92.6 to 104.3 (124.6 to 136.4)
     - 70.0 to 78.5 (91.3 to 99.8)
     - 56.9 to 64.7 (71.1 to 78.8)
   * - slice, ``core_clk``
     - 219.1 to 270.5 (248.4 to 298.7)
     - 163.4 to 206.5 (182.4 to 224.3)
     - 131.8 to 170.4 (143.8 to 181.3)

The top's minimum comes from registers inside the slices, whose clock pins the top's tree reaches first. The mean
clock arrival at the top's port registers, midway between early and late and with the constraints' driving cell on
the clock pin, is 472.2 ps at SS, 355.3 ps at TT and 289.8 ps at FF for the 1,824 ingress registers (465.5 to 477.6
ps at SS), and 111.9, 84.3 and 68.7 ps for the 124 ring registers (clean-9, ``make port-latency``). The sign-off
runs of clean-4 gave the figures below for release 1.0, whose ``core_clk`` entered on the north edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mean arrival, SS
     - TT
     - FF
     - Port-register skew, SS
   * - slice
     - ``core_clk``
     - 299 ps
     - 221 ps
     - 177 ps
     - 17.5 ps
   * - top
     - ``core_clk``
     - 577 ps
     - 434 ps
     - 353 ps
     - 12.5 ps
   * - top
     - ``ring_clk``
     - 107 ps
     - 78 ps
     - 61 ps
     - 1.5 ps

Timed flat across both levels from the top's ``core_clk`` pin, the latest register is clocked 529.2 ps after the pin
at SS and 331.0 ps at FF, and the skew over all registers is 70.9 ps and 54.2 ps. The slices' registers are clocked
17.4 ps before the top's at SS and 7.9 ps before at FF, on average (clean-9, ``make flat-timing``). In clean-4 these
were 639.9 and 399.2 ps, 70.2 and 64.0 ps, and 21.5 and 8.4 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - low
     - asynchronous
     - on ``core_clk`` through a two-stage synchronizer, then to each slice as ``rst_n`` from a register
     - 40 ns, which is 36 ``core_clk`` cycles
   * - ``ring_rst_n``
     - low
     - asynchronous
     - on ``ring_clk`` through a two-stage synchronizer
     - 40 ns, which is 4 ``ring_clk`` cycles

Both clocks must run while either reset is low. The two resets may be asserted and released in any order. The
behaviour of each domain while the other is in reset is given in the interface specification, section Clocks and
resets. ``core_rst_n`` must also reset the engines' receive buffers and credit logic. After ``core_rst_n`` rises,
``ing<i>_ready`` and ``mig_ready`` stay low for at most 265 cycles while the directory is initialized.

Only the arrival of the reset pins is timed: each must reach its synchronizer within 1.111 ns
(``set_max_delay -ignore_clock_latency``), and has no hold check. ``test_mode`` bypasses both synchronizers, so that
the reset pins reach the logic directly in test.

Port budgets
------------

A port's budget is the delay outside the top, and the rest of the period is the top's. Inputs are constrained with
``BUFx2_ASAP7_75t_L`` as their driving cell and outputs with a 10 fF load. The minimum input and output delay is 0
on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input budget
     - Output budget
   * - ingress
     - ``ing<i>_valid``, ``ing<i>_task``, ``ing<i>_ready``
     - ``core_clk``
     - 555 ps
     - 555 ps
   * - dispatch
     - ``disp<e>_valid``, ``disp<e>_task``, ``disp<e>_credit``
     - ``core_clk``
     - 444 ps
     - 444 ps
   * - migration update
     - ``mig_valid``, ``mig_update``, ``mig_ready``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``, and ``ring_clk`` for ``scan_in[5]``
     - 444 ps
     - 444 ps
   * - every port in shift
     -
     - both, 10 ns
     - 4 ns
     - 4 ns

The budgets count from the clock's mean arrival at the top's own registers, not from the clock pin. Each port delay
names a register near that mean as its reference. The timing models, like any block model, count from the clock pin,
so the chip's clock must reach the top's ``core_clk`` pin that much earlier than the registers of the network and
the engines that face it. The reference register's clock arrives after the pin as below, for setup (late) and hold
(early), on clean-9's layouts (``make handoff``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, late
     - ``core_clk``, early
     - ``ring_clk``, late
     - ``ring_clk``, early
   * - SS
     - 493.5 ps
     - 424.4 ps
     - 107.1 ps
     - 91.6 ps
   * - TT
     - 371.1 ps
     - 322.8 ps
     - 81.4 ps
     - 69.8 ps
   * - FF
     - 304.7 ps
     - 264.3 ps
     - 66.9 ps
     - 57.7 ps

With that arrival taken out, the top's model gives the routed slack to within 1.3 ps at the worst port of each
interface at every corner, and the slice's model its own routed slack to within 0.5 ps. Neither is optimistic by as
much as 0.1 ps anywhere (clean-9, ``make handoff``).

Every input of the top meets hold without any driving cell, in func and shift at SS, TT and FF, so a sender may
drive the inputs through any buffer. The least hold slack without a driver is 37.1 ps, at ``ing2_task[24]`` at FF,
and no interface keeps less than 37 ps (clean-9, ``make check-input-hold``). The top's Liberty asks for no more hold
at any input than the shortest insertion delay of its clock, so an input launched by the chip's clock at the
balanced register needs no hold time of its own. The closest is ``disp16_credit`` at SS, 394.4 ps of hold against
402.6 ps of insertion, a margin of 8.1 ps, and the least margins at TT and FF are 12.1 ps and 11.3 ps (clean-9,
``make check-liberty-input-hold``). The top's routed repair repairs the input paths once more with their hold
budgets 15 ps earlier to keep this margin, because without that step 104 arcs asked more than the insertion delay
(run merge-1). In release 1.1 the closest was ``ing4_valid`` at SS, 416.9 ps of hold against 418.5 ps of insertion.
In release 1.0, 16 ingress inputs missed hold by up to 16.1 ps at SS without the driver.

Pins
----

Top
~~~

All signal pins of the top are on the south and north edges. The south edge carries the ingress, dispatch and
migration pins in the engine array's order. Each slice sits directly above the dispatch pins of its four engines,
and each dispatch pin lies straight below the slice pin that drives or reads it, on M5 where the slice pin is on M5
and on M7 where it is on M3. The ingress and migration pins are spread evenly under the central region and the north
pins over it, alternating between M5 and M7. The scan pins over a slice are spread evenly over its width, 1 um in
from each side, alternating between M5 and M7 as well. Every signal pin of release 1.1 keeps its place, and the
abstract of release 1.2 adds only the 72 scan pins (clean-9, ``make check-abstract``, see Outline and pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, west to east
     - Pins
   * - south
     - dispatch ports of engines 0 to 15, below slices 0 to 3
     - 1,824
   * - south
     - ingress ports 0 to 7 with ``core_clk`` between bits 31 and 32 of ``ing4_task``, then the migration port,
       below the central region
     - 979
   * - south
     - dispatch ports of engines 16 to 31, below slices 4 to 7
     - 1,824
   * - north
     - ``ring_in_valid``, ``ring_in_flit[0:63]``, ``ring_out_valid``, ``ring_out_flit[0:63]``, ``ring_clk``,
       ``core_rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``, above the
       central region
     - 151
   * - north
     - over each slice s from 0 to 7, ``slice_scan_in[4s:4s+3]`` and ``slice_scan_out[4s:4s+3]``. Over slice 3
       ``top_scan_in[0:1]`` and ``top_scan_out[0:1]`` follow at its east end, and over slice 4 ``top_scan_in[2:3]``
       and ``top_scan_out[2:3]`` come first, at its west end.
     - 72

Within a port the valid comes first, then the record from bit 0 upward, then the ready or credit. The ingress ports
run from port 0 to port 7 and the dispatch ports from engine 0 to engine 31, so slice s is above engines 4s to
4s + 3. The order is kept in the project's top pin order file, which the floorplan reads and checks pin by pin.

Slice
~~~~~

All slice signal pins are on the south edge and alternate between M5 and M3, spread evenly in the order below from
west to east. Buses run from bit 0 upward. The order is kept in the project's slice pin order file.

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

Outline and pins
----------------

From release 1.2 on, the outline, the pins and the base layers of each level are fixed, so that a later change can
be made in metal alone. The outline below is that of release 1.2 (clean-9), the same as release 1.1's. Both LEFs
give ``CLASS BLOCK`` with no ``ORIGIN``, ``SYMMETRY`` or ``SITE``, so each outline starts at (0, 0). Each LEF also
obstructs the whole outline on every layer in use, the threshold-voltage layers included.

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
     - Pins
     - Obstructed layers
   * - slice
     - 61.128 um
     - 214.38 um
     - 13,104.6 um2
     - 696 signal pins on the south edge, ``VDD`` and ``VSS`` on M6
     - M1 to M6
   * - top
     - 665.928 um
     - 265.68 um
     - 176,923.8 um2
     - 4,627 signal pins on the south edge and 223 on the north edge, ``VDD`` and ``VSS`` on M9
     - M1 to M9

Release 1.1 changed both outlines, because the slice's new port registers shrank its die. The slice and the top
each became 54 nm narrower, and neither height changed. With the outlines, pins moved along their edges and some of
the top's feed points moved. The comparison below was made by ``make check-abstract`` on release 1.0's LEFs (run
abstract-1).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - slice outline
     - 61.182 by 214.38 um, 13,116.2 um2
     - 61.128 by 214.38 um, 13,104.6 um2
   * - top outline
     - 665.982 by 265.68 um, 176,938.1 um2
     - 665.928 by 265.68 um, 176,923.8 um2
   * - slice signal pins
     -
     - 423 of 696 moved west by 36 to 72 nm, none changed layer, and the M6 supply straps end 54 nm further west
   * - top signal pins
     -
     - 2,892 of 4,778 moved by up to 0.58 um (2,753 of them by 0.1 um or less), 510 of these changed between M5
       and M7, and ``core_clk`` moved from the north edge (M5) to the south edge (M7)
   * - top feed points
     - ``VSS`` column at x = 395.984 um
     - 18 of the 414 ``VSS`` points (one column of six bumps, three points each) at x = 71.984 um, the 396 ``VDD``
       points and the other ``VSS`` points unchanged

``make handoff`` compares each level's LEF with the summary of release 1.1's LEF in ``flow/abstracts`` and writes
``build/handoff/reports/L_abstract.txt``. The outline, each pin's direction, use, layers, edge and shapes, and the
obstructions of each layer are compared, and every difference is given on a line of its own, followed by a verdict
line (``PASS abstract L`` or ``FAIL abstract L``). The hand-off fails on any difference that is not listed in
``flow/abstracts/expected_changes.txt``, and the report is then kept as ``L_abstract.failed.txt``. A LEF that is
missing or that holds a statement the comparison does not read also fails. ``make check-abstract`` runs the same
comparison on any two LEFs (``SLICE_ABSTRACT``, ``TOP_ABSTRACT``), and ``make check-abstract-cases`` shows it
failing on a moved pin, a missing or cut file and a scan port off the north edge.

Each line of the expected changes gives the level, the kind of change, a name, an edge and the reason. The kinds are
``added`` and ``removed`` for a pin, ``direction``, ``use``, ``layer``, ``edge`` and ``shapes`` for a pin that
stays, ``size``, ``origin``, ``class``, ``symmetry``, ``site`` and ``foreign`` for the outline (name ``outline``),
and ``obs`` for the obstructions of a layer (the layer as the name). A ``*`` in the name stands for any characters,
and the edge (``N``, ``S``, ``E``, ``W`` or ``-`` for any) is the pin's edge after the change. Release 1.2 expects
only new scan ports at the top, ``top_scan_in[*]``, ``top_scan_out[*]``, ``slice_scan_in[*]`` and
``slice_scan_out[*]``, all on the north edge, and new shapes of the top's supply pins, whose M9 straps are now every
5.4 um. No pin of the slice may change. A pin already in release 1.1 that moves to make room for them is a
difference that fails the hand-off. On clean-9 the slice's LEF has no difference from release 1.1's, and the top's
has 74, the 72 scan pins and the shapes of ``VDD`` and ``VSS``, all expected (``make handoff``).

Power
-----

Both levels have one supply, ``VDD``, and one ground, ``VSS``. The slice brings them out as its M6 straps, which run
across the whole slice every 4.32 um, and the top joins them from the M7 straps that cross them. The top's mesh
ends in 1.6 um straps of each net, every 10.8 um on M8 and every 5.4 um on M9, and its LEF gives the M9 straps as
its supply pins.

The top is fed at points on M9 under bumps of 16 um. The bumps of each net stand on a 44 um lattice of 15 columns
by 6 rows, the two nets' lattices half a pitch apart in both directions, and every M9 strap of the net under a bump
takes up to three points 5.4 um apart. The top's sign-off configuration lists the points as its power sources, 792
for each net, and ``make check-power-sources`` compares that list with the power-grid step.

Decap cells of the kit (``DECAPx1`` to ``DECAPx10``, RVT) are placed before detailed routing where a static drop
analysis finds the most current, 1,222 cells with 2.5 pF in 169 um2 in each slice and 9,758 cells with 25 pF in
1,627 um2 in the top (clean-9, the routing stage's decap report). They have no Liberty view, so the power and IR
figures leave them out, their leakage included.

The static IR-drop limit of 3% of each net is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - slice
     - 0.5%
     - ``VDD`` 0.16%, ``VSS`` 0.24%
     - clean-9, sign-off
   * - top
     - 2.5%
     - ``VDD`` 1.91%, ``VSS`` 1.77%
     - clean-9, sign-off
   * - both
     - 3%
     - 2.14%
     - clean-9, ``make check-targets``

These drops are estimates, because each memory is taken at 3 mW with its typical view, and the decap cells have no
Liberty view and are left out. In clean-9 the slice's sign-off run draws 62.58 mW. The top's run draws 525.59 mW on
the workload at TT (500.63 mW of it in the eight slice copies), counting each slice copy at the slice's own figure.
Release 1.1 (clean-7) read 0.164% / 0.247% at the slice, 2.21% / 1.97% at the top and 525.88 mW, and release 1.0
(clean-4) read 0.164% / 0.248% at the slice, 2.207% / 1.985% at the top and 524.8 mW. The project's own ``make
check-ir-top`` feeds each copy's current in at the slice's supply pins and gives the top's cells a default activity.
It is kept as a cross-check only (run top-power-1).

Bump phase
~~~~~~~~~~

The top's figures above assume bumps of 16 um on a 44 um lattice centred on the top's outline, 15 columns by 6 rows
of each net, the two nets' lattices half a pitch apart. On the chip the lattice can stand in any phase against each
of the four copies, so the sign-off command's power and IR checks were also run with it moved by half a pitch (22
um) in x, in y and in both, at TT, at FF, which draws the most power, and at SS, whose supply is the lowest. Each
net keeps 90 bumps in every case. Each slice copy counts with the slice's own power at the case's corner (61.56 mW
at SS, 62.58 mW at TT and 64.62 mW at FF). Every case was run on clean-9's layouts: the nominal case at TT is
clean-9's own IR check, and the others ran as ``make ir-case-CASE`` in a build with the same layouts. The top has M9
straps every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Offset
     - Corner
     - Power
     - ``VDD``
     - ``VSS``
   * - none
     - TT
     - 525.6 mW
     - 1.91%
     - 1.77%
   * - x
     - TT
     - 525.6 mW
     - 1.77%
     - 1.71%
   * - y
     - TT
     - 525.6 mW
     - 1.91%
     - 1.75%
   * - x and y
     - TT
     - 525.6 mW
     - 1.77%
     - 1.69%
   * - none
     - FF
     - 548.9 mW
     - 1.63%
     - 1.51%
   * - x
     - FF
     - 548.9 mW
     - 1.51%
     - 1.46%
   * - y
     - FF
     - 548.9 mW
     - 1.63%
     - 1.50%
   * - x and y
     - FF
     - 548.9 mW
     - 1.51%
     - 1.44%
   * - none
     - SS
     - 513.0 mW
     - 2.31%
     - 2.15%
   * - x
     - SS
     - 513.0 mW
     - 2.15%
     - 2.08%
   * - y
     - SS
     - 513.0 mW
     - 2.31%
     - 2.13%
   * - x and y
     - SS
     - 513.0 mW
     - 2.15%
     - 2.05%

The worst point is at a slice's supply pins in every case. At TT each net carries 750.9 mA, 8.34 mA a bump on
average and up to 18.7 mA on the most loaded bump (6.7 mA at most at one feed point). At SS each net carries 814.4
mA, 9.05 mA a bump on average and up to 20.4 mA (``make ir-currents-CASE``, run merge-1). With M9 straps every 10.8
um, as in release 1.1, the nominal phase read 2.73% on ``VDD`` at SS, over the top's 2.5% (run ir-bumps-1), which is
why the M9 pitch was halved. ``make ir-configs`` writes each case's configuration from the committed one, and ``make
ir-cases`` runs them one after the other, about 40 minutes each.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock tree
     - Signal pins
     - Supply
   * - slice
     - M2 to M6
     - M4 to M6
     - M3 and M5, south edge
     - rails on M1 and M2, straps on M5 and M6, pins on M6
   * - top
     - M2 to M7
     - M4 to M7
     - M5 and M7, south and north edges
     - rails on M1 and M2, straps on M5 to M9, pins on M9

M1 is used inside the cells, and M8 and M9 carry only the power mesh. The memories block M1 to M4 inside the slice.
On the routed layouts the slice's signals reach up to M6 and the top's up to M7 (clean-9, ``make check-targets``).

Spare cells and metal-only changes
----------------------------------

From release 1.2 on, the outline, the pins and the base layers of both levels stay fixed, and a fix is made in the
metal layers above them by rewiring spare cells. The clusters, their contents and their spacing are given in the
specification, section Spare cells. Each level's hand-off folder lists its spares in ``L.spares``. The last two
columns below give the largest Manhattan distance, over every point of the standard-cell rows, to the nearest spare
of a gate kind (the worst kind) and to the nearest spare flop, on clean-9's layouts (``make handoff``). The top's
strip has no spare flop, because no register of the top lies within 20 um of its clusters, and neither have eight
clusters at the north end of the central region, so a register added in the strip must come from the central region.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Spare flops
     - Placed in
     - Farthest gate
     - Farthest flop
   * - slice (each of the eight copies)
     - 32
     - 448
     - 32
     - the logic channel between the macro columns
     - 15.9 um
     - 14.2 um
   * - top
     - 124
     - 1,700
     - 88
     - the central region (96 clusters) and the south strip (28)
     - 33.7 um
     - 296.6 um

``make check-spares`` compares each level's final DEF with the list of spares that the flow wrote when it placed
them (``reports/spares.txt`` in the layout folder). It fails on a missing or resized spare and on a spare input that
is not on its cluster's tie net, and ``make check-spares-cases`` shows it failing on such copies of the slice's DEF.

Frozen and free layers
~~~~~~~~~~~~~~~~~~~~~~

The base layers are every layer up to and including M1: the wells, active, fins, gates, implants and threshold
layers, the local interconnect and V0 of the cells, and M1, which holds the cells' pins and the rails. They stay
exactly as released. A metal-only change may alter V1 and the wiring on M2 to M6 in the slice and on M2 to M7 at
the top, which are the layers that signals are routed on. The rails on M2 and the straps on M5 to M9 stay as they
are, because the power grid is not rebuilt. A change in the slice changes the slice's masks once and so reaches all
eight copies, and the top then takes the slice's new views. Because the slice's pins do not move, the top's own
wiring changes only where its own fix asks for it.

Procedure
~~~~~~~~~

1. The change is written as an RTL patch in ``eco/`` that make applies to a copy of the frozen RTL, and the copy is
   synthesized alone. No tool computes the patch, so the changed registers' fan-in cones are compared between the
   new netlist and the released one (register names match, gate and net names do not).
2. Each new or changed gate is mapped onto a spare of its kind, nearest to the cells that it connects, a 2:1
   multiplexer onto an ``ao22`` with an ``inv`` on the select, and a new register onto a spare flop. A gate that
   the cluster mix lacks is built from NAND2, NOR2 and inverters.
3. A script on the released final database disconnects each used spare input from its tie net, connects it and the
   spare's output to the changed nets, and disconnects the replaced gates' outputs. No cell is created, moved,
   resized or removed, and the fillers stay, so the placement and the base layers are unchanged. Repair steps that
   size or insert cells must not be run.
4. The changed nets are routed incrementally on the database: ``global_route -start_incremental``, the edits,
   ``odb::dbWire_destroy`` on every net whose pins changed, ``global_route -end_incremental`` and
   ``detailed_route``, without ``detailed_placement`` or filler placement. The router may also reroute neighbouring
   nets, which is allowed above M1 but is counted. Where other wires must be held, the held nets are made special
   in a scratch session from the DEF, the changed nets are routed there, and their wiring is spliced into the
   patched DEF. If detailed routing stops on a pin without access, the wires of the nets that it names are
   destroyed too and it is run again.
5. The fix gets its own sign-off configuration with the same limits, its own targets, the resynthesized netlist as
   ``files.synth`` and a ``[frozen]`` table, for example::

      [frozen]
      start = "build/pnr/ltr_slice/final.def"
      keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
      layers = ["M1"]
      reason = "metal-only fix on the spare cells of release 1.2"

   ``base_layers`` requires the same cells in the same places, fillers included, ``placement`` that no start cell
   moved or was removed, and ``layers`` that the wires, vias and fill on M1 are unchanged. The check reports the
   cells added, removed, resized and moved and the nets rerouted. A metal-only fix must show zero for the first
   four. ``logic`` and ``netlist`` are left out of ``keep``, because the fix changes the logic, and equivalence
   with the resynthesized netlist proves it.

The start is the released layout as make rebuilds it from the frozen RTL and scripts. A used spare no longer has
its inputs tied, so the fix gives ``make check-spares`` the names of the spares that it used, one a line, in
``SPARES_USED``. The check then still requires them in place with their cells, but skips their tie test.

Memory list
-----------

The set-up step (``make setup``) builds the memory list from the macros installed with the ASAP7 kit, with
``flow/memories.tcl``. The rule drops ``fakeram_256x128``, which the memory release withdraws, and leaves out any
macro without a Liberty view for each corner. The generated ``build/setup/memories.tcl`` names its generator and
the macros left out in its first two comment lines. Synthesis and layout take macros only from this list, and a
netlist check fails on any instance of the withdrawn shape.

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

The kit gives the macro a typical Liberty view only. It stands for all corners with a 10% derate on its delays and
on its setup and hold checks, which makes the view's 50 ps setup and hold 55 ps at every input pin. Every timing
figure that involves a macro is an estimate. The slice's sign-off in clean-9 reads these worst slacks at the memory
pins, in ns (``make memory-pins-slice``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Setup, shift
     - Hold, func and shift
   * - SS
     - +0.0857
     - +8.9747
     - +0.0800
   * - TT
     - +0.3709
     - +9.2599
     - +0.0450
   * - FF
     - +0.5249
     - +9.4139
     - +0.0149

The worst setup at a memory pin is on the write data of a queue memory. The worst hold at FF is on a queue
memory's write data, whose path holds only the write register, the error-injection gate and a delay cell.

Test
----

The design is full scan. ``scan_en`` selects the scan input of every scan flop and enables every clock gate, and
``test_mode`` bypasses the two reset synchronizers. To shift, ``scan_en`` and ``test_mode`` are held at 1, both
resets at 1, and both clock pins carry one 10 ns clock.

The top has 44 chains, each between ports of its own. Chains 0 to 11 run through twelve equal strips of the top's
own flops, sorted from the west. Chains 8 and 9 take the two westmost strips, chains 10 and 11 the two eastmost, and
chains 0 to 7 the strips between, in order. Chain 5 then trades strips with the chain whose strip holds the
ring-domain flops. Chains 12 to 43 are the slice chains, chain 12 + 4s + j being chain j of slice s, each wired
through one buffer under the slice pin on either side. The wire between each such buffer and its north pin runs
about 220 um over the slice with no repeater, at double spacing so that no other wire shares the next track; the
slowest of them reaches 0.250 ns of slew at SS in the router's timer (run feeds-1). In each strip and each slice
chain the flops behind one clock gate are stitched as a group, because a scan link between two gates' branches of
the clock tree needs hold buffers. No chain ends on a synchronizer's first stage. The ring-domain flops head chain 5
and pass to the core-clock flops through the lockup latch ``scan_lockup_5``. A chain with an odd number of inverting
stages gives out the complement of the bits shifted in. The four flops of the two reset synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Domains
     - Inverting
   * - 0, 2, 4, 6
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,468
     - ``core_clk``
     - no
   * - 1, 3, 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,469
     - ``core_clk``
     - yes
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,469 and the lockup latch
     - ``ring_clk`` (167 flops), then ``core_clk`` (1,302)
     - yes
   * - 8, 10
     - ``top_scan_in[k - 8]``, ``top_scan_out[k - 8]``
     - 1,468
     - ``core_clk``
     - no
   * - 9, 11
     - ``top_scan_in[k - 8]``, ``top_scan_out[k - 8]``
     - 1,469
     - ``core_clk``
     - yes
   * - 12 to 43
     - ``slice_scan_in[k - 12]``, ``slice_scan_out[k - 12]``
     - 1,198
     - ``core_clk``
     - no

These lengths are traced from the stitched and the final netlists (clean-9, ``make check-scan-top`` and ``make
handoff``). All 17,622 flops of the top outside the synchronizers and its 38,336 slice flops are on a chain, 55,958
of the 55,962 flops in all. The 344 spare flops of the final netlist (88 at the top and 32 in each slice copy) are
on no chain either, because their scan enable stays tied low. The slice's own four chains are as before, and the
chain list in the hand-off gives every chain with its ports, length and inversion.

``make check-scan-routed`` shifts every chain of both levels' routed netlists, the top with its eight slice copies,
with the delays of the fast corner written by the router's timer from the routed parasitics, so that the clock
trees, hold buffers, delay cells and the lockup latch take part. ``make check-scan-routed-slow`` runs the same check
with the slow corner's delays. A 32-bit pseudo-random sequence per chain, longer
than the chain by 256 bits, is compared bit by bit at ``scan_out``, and the routed chains must match the stitched
ones flop by flop. The top is shifted on the cells that feed the scan inputs, enables and clocks. ``make
check-scan-routed-top-full`` and ``make check-scan-routed-top-full-slow`` shift the whole top with live D pins at
each corner, and ``make signoff`` runs all four. The check was seen
to fail on a dropped, an inverted and a swapped link and on a late clock buffer (run scan-routed-1). It uses no
setup and hold windows, so the margins remain sign-off's.

Capture
~~~~~~~

In a capture cycle ``scan_en`` is low, ``test_mode`` and both resets stay high, and each clock pin gets at most one
pulse. Either procedure below is correct. Pulsing both pins together from one net, as in shift, is not, because the
ring clock reaches its flops about 360 ps before the core clock reaches the top's own flops at SS (clean-9, ``make
port-latency``). Paths from the ring-side flops ``u_ring_node.request*`` and ``u_ring_node.ring_up`` into
``u_reg_bus`` then miss hold, 60 of the 89 endpoints by up to 269 ps at SS and all 89 by up to 187 ps at FF, and
those flops capture the ring flops' new values. The paths from the core domain into the ring domain keep 426 ps of
hold at SS (243 ps at FF) and over 9 ns of setup (clean-9, ``make capture-mask``).

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 24 26

   * - Procedure
     - Pulses in one capture cycle
     - Flops masked
     - Crossings not tested
     - Cost
   * - one domain per cycle
     - ``core_clk`` alone or ``ring_clk`` alone
     - none
     - none, since each crossing is launched by the scan load and captured by the one clock that pulses
     - the chip must pulse the two pins separately in capture, and patterns are generated for each domain, so the
       pattern count rises
   * - both domains, masked
     - both pins together
     - 89, the flops of ``ltr_top.capture_mask``
     - all 89 ring-to-core endpoints (the 36 core-to-ring endpoints stay tested)
     - 968 of the 953,063 cell pins of both levels are observed only at the masked flops, so about 0.1% of the
       stuck-at faults go untested

The fault figure is an estimate. It counts the data pins of the masked flops and every pin of a cell whose timing
endpoints are all masked data pins, as two stuck-at faults each, against all cell pins. No pattern generation was
run, and fault collapsing and redundant faults are not counted.

``make capture-mask`` times a capture cycle on the routed top, both levels flat, at SS and FF with the router's
timer. Both clock pins carry one 10 ns clock, ``scan_en`` is held at 0 and ``test_mode`` at 1, with the sign-off
uncertainty and derates. A capture flop is masked where a path from the other domain keeps less than 20 ps of setup
or 5 ps of hold at either corner. ``make handoff`` delivers the list as ``ltr_top.capture_mask``, one line per flop
with its clock, the failing check, its worst slack in ps, that corner and the start of the worst path. The run
fails when it finds no path between the two domains or when an input is missing (``make capture-mask-cases``).

Test controls
~~~~~~~~~~~~~

Both sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis, so sign-off never times them as signals.
``scan_en`` reaches the ``SE`` pin of every scan flop and the ``SE`` test pin of every clock gate. ``test_mode``
reaches 2,813 D pins at the top through the bypass of the two reset synchronizers, and no register in the slice. The
requirement at the pins is given below in ps against a rising edge at the clock pin, at zero input and clock
transitions and without the clock uncertainty, which the chip's own constraints add (clean-9, ``make
check-test-controls``). A hold figure below zero means that the signal may change that long before the edge. In
shift both clock pins carry one clock, so the larger figure of the two clocks applies.

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Clock
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - top
     - ``scan_en``
     - ``core_clk``
     - 1028.3
     - 269.9
     - 552.7
     - 169.1
   * - top
     - ``scan_en``
     - ``ring_clk``
     - 302.1
     - -144.7
     - 179.6
     - -90.7
   * - top
     - ``test_mode``
     - ``core_clk``
     - 246.2
     - 328.4
     - 85.2
     - 212.9
   * - top
     - ``test_mode``
     - ``ring_clk``
     - 172.9
     - -4.5
     - 78.5
     - 8.2
   * - slice
     - ``scan_en``
     - ``core_clk``
     - 496.8
     - -136.6
     - 284.9
     - -60.9

At the top at SS, ``scan_en`` must therefore settle 1.03 ns before the capture edge and stay until 0.27 ns after the
last shift edge, each with the clock uncertainty added. The delivered Liberty of each corner carries these figures
as the ``setup_rising`` and ``hold_rising`` arcs of the two pins, as tables of the clock and signal transitions. The
views are written with both pins free, and a setup or hold requirement does not depend on the clock period, so one
Liberty per corner serves func and shift. In func both pins must be held at 0 by case analysis. The slice's
``test_mode`` pin has no arc because it reaches no register.

``make check-test-controls`` times both pins in shift at SS and FF on the routed slice, on the routed top with the
slice's timing model and on both levels flat. The ports keep the input delays of the shift constraints. The check
fails where an endpoint keeps less than the capture check's margins, or where an enable pin has no timed path
from ``scan_en``. It also times both levels on the views' terms and fails where the Liberty's arc at zero
transitions differs from that timing by more than 1 ps or is missing. ``make check-test-controls-cases`` shows it
failing at the func period, where ``scan_en`` misses setup at the slice's clock gates, on missing parasitics, on a
model without the setup arc of ``scan_en`` and on a model that asks 2 ns of setup.

Signal integrity, electromigration and antennas
-----------------------------------------------

Neither level is analysed for crosstalk, electromigration or antenna effects. Timing is signed off on the extracted
capacitance, coupling included, but without the delay or glitch that a switching neighbour adds. The kit gives no
rules for the other two. Its technology LEF (``asap7_tech_1x_201209.lef``) holds no ``ANTENNA`` statement and no
``DCCURRENTDENSITY`` or ``ACCURRENTDENSITY`` table, and neither do the cell LEFs (``asap7sc7p5t_28_L``, ``_R``,
``_SL`` and ``_SRAM``) nor the LEFs of the memory list. The sign-off command reports its antenna check as not
applicable for that reason and does not judge current density.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Effect
     - Why it is not analysed
     - What stands in for the analysis
   * - crosstalk delay and noise
     - no crosstalk analysis in the flow or at sign-off
     - the clock trunk rule (below), double spacing on the 64 long scan wires over the slices (section Test), and
       the margins of at least 20 ps of setup and 5 ps of hold that each level keeps at sign-off and in flat
       timing, in both modes (see the specification, section Hold margins)
   * - electromigration
     - no current-density limits in the kit
     - the power grid's straps (the slice's M6 straps every 4.32 um, the top's 1.6 um straps every 10.8 um on M8 and
       every 5.4 um on M9) and the static IR-drop limit of 3%. Signal and clock wires are at the minimum width, and nothing
       stands in for them.
   * - antennas
     - no antenna rules in the kit
     - the router's antenna check on the routed wires, which finds nothing without rules

An integrator who has the foundry's rules must run these analyses on the delivered GDS and SPEF. The wire widths
and cuts of the clock nets are the kit's minimum, so their current density is the one to check first.

The clock nets above the leaves carry the non-default rule ``clock_trunk`` at both levels, which doubles the spacing
at the layer's own width (see the specification, section Clock trunk rule). A clock net has it when all its loads
are clock buffers, inverters or clock gates. The router keeps it on all but the wire next to cell pins. The table
gives clean-9's layouts (``make check-clock-rule``, and for the south strip run clean-9-checks).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock nets
     - With the rule
     - Their wire
     - Drawn at the rule
     - Other clock wire
   * - slice
     - 397
     - 161
     - 6,695 um
     - 98.5%
     - 8,018 um
   * - top
     - 2,019
     - 808 (153 of them in the south strip, 4,130 um there)
     - 39,864 um
     - 99.6%
     - 42,047 um

``make check-clock-rule`` checks on each routed DEF that every trunk and branch net carries the rule, that no other
net does, and that at least 80% of their wire is drawn at it. The slice's LEF is the same as in release 1.1
(clean-9, ``make check-abstract``).

Known limits
------------

Release 1.1 (commit 6e37371) gives SIGNOFF PASS at both levels (clean-8). Release 1.2 (commit 0724799) gives SIGNOFF
PASS at both levels under the release bars (clean-10), on layouts byte-identical to those of its record run clean-9.

In release 1.2, a register access that is open on the ring side when the core reset arrives can be answered done
although the reset undid it. Commit 685b1bc mends the ring node so that such an access is answered error from the
fifth ``ring_clk`` edge after ``core_rst_n`` falls (interface specification, section Clocks and resets). The mend
changes the top's netlist, so the top was laid out again. The record run clean-11 of 685b1bc gave SIGNOFF PASS at
both levels; no release run of it has been made yet. The slice's layout and views are byte-identical to release
1.2's. The top's figures in these notes come from release 1.2's layouts (clean-9) unless they name clean-11, and the
top's hand-off views of 685b1bc or later differ from release 1.2's.

The rows below stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Run
   * - sustained rate at ``INGRESS_FIFO_DEPTH`` = 4
     - 6,858 tasks per 1,000 cycles against 7,950, at a depth that the layouts do not use (they are built at 12)
     - clean-8
   * - sustained rate on randomly spread tasks
     - 6,017 and 6,036 slots per 1,000 cycles over two seeds against 7,950, with every port saturated by tasks for
       uniformly random slices; the rate goal holds only on evenly spread traffic (interface specification, section
       Latency and rate)
     - ``make bench-random-rate`` at 9b3da02
   * - second draw of mutants at the top
     - 27 of 30 caught with ``--seed 2``, where the default draw catches 29 of 30
     - mutants-seed2-2
   * - planned cell counts of the locked limits
     - 54,000 for the slice and 32,000 for the top, twice the statement of work's 27,000 and 16,000, kept unchanged;
       the slice synthesizes to 16,489 cells and the top to 44,531
     - clean-10

The thinnest margins of clean-9 are the slice's hold at FF, +6.0 ps at its input registers in sign-off, and flat
hold across the levels, +14 ps at FF. The input hold repair of run feeds-1 took the top's setup at SS from +76.6 ps
to +35.3 ps, at ``ing7_valid`` into ``u_ingress_7.ready_q``, where two delay cells lie on the setup path.

Timing figures that involve a memory and all IR-drop figures are estimates, because the memory has a typical view
only. The top's timing models leave out the path exceptions that name an end point, here the delay bounds and hold
false paths between ``core_clk`` and ``ring_clk``, so they can be tighter than the layout where a port's path
crosses between the two clocks.

Slice ports
-----------

Each slice port is registered within a few micrometres of its pin on the slice side, and the top drives and samples
it from registers. The slice gets 30% of the core period at its pins and the top 70%, which makes the slice's port
budgets 778 ps in func and 7 ns in shift.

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
     - scan shift enable, to the scan flops and the test enable of the clock gates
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

After ``rst_n`` is released the slice runs its initialization walk, and the top keeps its ingress and migration
ports closed until all slices have lowered ``init_busy``. For a hash-mask change the top closes those ports, waits
until all slices assert ``dir_idle`` and the top's pipelines are empty, switches the masks, pulses ``dir_init``
and waits again for ``init_busy`` to fall.

Building
--------

Generated files go under ``build/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``setup``
     - memory list in ``build/setup/``
   * - ``synth-slice``, ``synth-top``
     - each level's netlist in ``build/synth/``, with the shape check and the SLVT share, the top with the slice as
       a black box
   * - ``place-slice``, ``route-slice``, ``views-slice``
     - the slice through detailed placement, routing and its timing views
   * - ``place-top``, ``route-top``, ``gds-top``
     - the top through detailed placement, routing and its GDS merged with the slices'
   * - ``handoff``
     - the hand-off views of both levels in ``build/handoff/``, and the top's model timed against its layout
   * - ``handoff-timing-cases``
     - shows the timing of the top's model failing on a missing model and on a port that the model lacks
   * - ``check-shape``, ``eq-slice``, ``early-slice``, ``early-top``, ``validate``, ``lock``
     - the withdrawn-shape check, the slice's equivalence, early sign-off, and the configuration checks
   * - ``bench``, ``bench-depth``, ``model``
     - the testbench runs, the workload at FIFO depths 4, 8 and 12, and the Murphi models
   * - ``check-scan-slice``, ``check-scan-top``, ``check-scan-routed``, ``check-xprop``, ``check-ir-top``,
       ``check-targets``, ``flat-timing``, ``check-input-hold``, ``check-liberty-input-hold``, ``check-abstract``
     - the project's own checks. ``check-abstract`` compares each level's abstract with release 1.1's (see Outline
       and pins).
   * - ``clock-insertion``, ``port-latency``
     - the insertion delay of each clock pin from the delivered Liberty, and the clock latency at the top's port
       registers of a routed top folder
   * - ``check-scan-routed-cases``, ``check-input-hold-cases``, ``check-liberty-input-hold-cases``,
       ``clock-insertion-cases``, ``check-abstract-cases``, ``check-scan-top-cases``
     - show the routed scan check, the input hold checks, the insertion table, the pin comparison and the top's
       chain trace failing on bad inputs
   * - ``power-sources``, ``check-power-sources``
     - copies the top's feed points from the power-grid step into the sign-off configuration, and checks the copy
   * - ``ci``, ``signoff``
     - the landing checks, and every level from a clean build to GDS with the sign-off command, the own checks and
       the hand-off views

``make synth-slice INGRESS_FIFO_DEPTH=4`` (or 12) builds the slice with that FIFO depth in a folder of its own.
