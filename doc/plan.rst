Zilina-LTR specification
========================

The Zilina-LTR router takes 112-bit task records from the eight ingress ports of one quadrant's network-on-chip
and delivers each record to the engine whose cache holds the memory region that the record addresses. A region hash
picks one of eight slices, an 8x8 crossbar carries the task to that slice, and the slice looks the region up in its
eighth of the region directory. A hit sends the task to the owning engine's queue and a miss to the region's
hash-home engine. Slice s serves engines 4s to 4s + 3 of the quadrant's 32. The coherence agent keeps the directory
current over the migration-update channel, and software reaches the hash masks, queue thresholds and error counters
over the register ring.

The router is built on ASAP7 at 900 MHz in two levels. The slice ``ltr_slice`` is hardened once and placed eight
times. The top ``ltr_top`` holds the ingress pipelines, the allocator and crossbar, the migration router, the ring
node and the top registers. What is seen at the ports and registers is defined in the interface specification, and
this document does not repeat it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
     - Limits
   * - top
     - ``ltr_top``
     - 1
     - ``signoff/ltr_top.toml``
     - ``signoff/ltr_top.limits.toml``
   * - slice
     - ``ltr_slice``
     - 8, ``u_slice_0`` to ``u_slice_7``
     - ``signoff/ltr_slice.toml``
     - ``signoff/ltr_slice.limits.toml``

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.111 ns
     - 10 ns
     - all logic but the ring side of the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring side of the ring node

The two clocks are asynchronous, and SDC clock names equal the port names. The sign-off modes are ``func`` and
``shift``. In ``shift`` both clock pins are driven at 10 ns and ``scan_en`` and ``test_mode`` are held at 1. Setup
uncertainty is 33 ps and hold uncertainty 8 ps in both modes. Setup is checked at SS, 0.63 V, 100 C and hold at
both SS and FF, with 5% OCV derates on cells and nets and 10% on the SRAMs, whose Liberty view is typical only.

``core_rst_n`` and ``ring_rst_n`` are active low. Each is synchronized in the top by ``ltr_reset_sync``, which asserts
at once and releases on its own clock. The top sends the core reset to each slice as ``rst_n`` from a register, and
the slice registers it once more beside its pin before fanning it out. All other flip-flops use a synchronous reset
because the ASAP7 scan flip-flops have no asynchronous reset. Reset lengths and the behaviour of one domain in reset
while the other runs are given in the interface specification, section Clocks and resets. ``core_rst_n`` must also
reset the engines' receive buffers and credit logic, because the dispatch credit counters reload to their initial
count and both ends must restart empty.

Clock trunk rule
~~~~~~~~~~~~~~~~

At both levels the clock nets above the leaves are routed with the non-default rule ``clock_trunk``, which keeps each
layer's own width and doubles its spacing. A clock net takes the rule when all its loads are clock buffers,
inverters or clock gates, which covers the net from the clock pin, the trunk and the branches. The leaf nets into
registers, memories and slice clock pins keep the default rule.

Crosstalk is not analysed at either level (see the integration notes, section Signal integrity, electromigration and
antennas), so a neighbour that switches beside a clock net moves the edge of every register below it, unseen by
timing. The trunk nets carry half of each level's clock wire in runs of about 50 um on M4 to M7, and 4.1 mm of the
top's trunk wire runs in the south strip beside the task buses. Under the rule the nearest wire on the same layer
must stand two tracks off, because at one pitch the gap is only the layer's spacing. The gap grows from 24 to 72 nm
on M4 and M5 and from 32 to 96 nm on M6 and M7, so each trunk wire takes three tracks. Leaf nets are short (29 um on
average in the slice) and end at cell pins, next to which the router gives up the rule, so they are left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets with the rule
     - Their wire
     - Coupling, release 1.1
     - Coupling, release 1.2
   * - slice
     - 136 of 378
     - 7.2 of 14.3 mm
     - 119 aF/um
     - 33 aF/um
   * - top
     - 836 of 2,097
     - 38.0 of 78.1 mm
     - 61 aF/um
     - 32 aF/um

The coupling is the extracted coupling capacitance of the nets that take the rule, per micrometre of their wire
(run clocknet-1). Double width would also have halved the trunk's resistance, but the kit's width tables allow no
width between the minimum and five times it (24 and 120 nm on M4 and M5, 32 and 160 nm on M6 and M7). A rule at
double width was drawn at the minimum width throughout, without its spacing, so the rule keeps the width.

Task path and latency
---------------------

A task on an ingress pin in cycle 0 is planned on its dispatch pin at edge 10. This holds when its slice FIFO and
engine queue are empty, a dispatch credit is available and no other task contends for the same resource.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
     - Work in the cycle before the edge
   * - 1
     - top
     - ingress input (2-entry skid, ready registered)
     - pin to register
   * - 2
     - top
     - ingress buffer entry
     - region = address[39:12], five hash bits
   * - 3
     - top
     - allocation match
     - requests from the buffers, one-pass match
   * - 4
     - top
     - crossbar output, one per slice
     - buffer entry read and 8:1 select
   * - 5
     - slice
     - slice input
     - wire from the crossbar, up to about 300 um
   * - 6
     - slice
     - directory SRAM pair (address sampled)
     - FIFO bypass, set index to both macros
   * - 7
     - slice
     - corrected set
     - SRAM read, SEC-DED decode of both words
   * - 8
     - slice
     - lookup result
     - four tag compares, owner or hash-home engine
   * - 9
     - slice
     - engine head buffer
     - empty-queue bypass
   * - 10
     - slice
     - dispatch output
     - credit check, to the pin

The bound is 13 cycles. The three spare cycles are held for timing repair, such as a wire stage after the crossbar
or a split between decode and compare. Any added stage must be entered in this table.

Top units
---------

``ltr_ingress`` (eight instances) registers the pins in a 2-entry skid whose ready output comes from a register.
It extracts the region (task bits 39 to 12) and computes the five hash bits. Hash bit k is the parity of the region
ANDed with active mask k. Bits 2 to 0 select the slice and bits 4 and 3 the hash-home engine, which travels with the
task as ``in_home``. Each port then holds its tasks in a buffer of ``INGRESS_BUFFER_DEPTH`` = 12 entries of 117
bits (the record and its five hash bits). The buffer keeps order per slice, so a task for a busy slice does not block
the port's tasks for other slices.

``ltr_alloc`` matches ports to slices in one pass in each cycle. Each slice with a credit grants one requesting port
by round robin. Each port that receives grants accepts one of them. It accepts a grant from an urgent slice first and
otherwise takes the next slice in round-robin order. A slice is urgent when its credit counter is at most 3 below its
initial value, which means that its FIFO is nearly empty and will soon run dry. The grant and accept pointers advance
only on accepted grants. The match is registered, and the crossbar moves the data in the following cycle. The
allocator holds one credit counter per slice, which starts at ``INGRESS_FIFO_DEPTH`` + 1 and is decremented at the
match. The slice's ``in_credit`` pulse goes straight into the counter.

``ltr_xbar`` is eight 8:1 multiplexers with their output registers (valid, task and home engine, 115 bits each),
placed in the central logic region above the ingress pins.

``ltr_mig_route`` takes updates through a 2-entry skid, so that its registered ``mig_ready`` never accepts an
update that it cannot hold. It hashes the region with the active masks and sends the update to that slice's 2-entry
migration queue over credits, with a counter per slice that starts at 2. It marks an update as dropped
(``mig_drop``) when the update's engine is not served by that slice.

``ltr_ring_node`` is the only logic on ``ring_clk``. Flits are 64 bits wide (W = 64) and requests are addressed by
hop count, so the same block serves all four quadrants without a strap. The node holds one access at a time and hands
it to the core domain by a four-phase handshake of level signals whose reset state on both sides is idle. The ring
side raises a request only while it sees the acknowledge low. Each side sees the other's reset through ``ltr_sync``.
On the core side ``ltr_reg_bus`` runs the access, on a register bus to the top registers (``ltr_top_regs``) or to
the addressed slice, and returns its status to the ring side.

The top registers hold the staged and active hash masks. Software changes the masks only through ``MASK_COMMIT``,
which runs these steps:

1. ``ing<i>_ready`` and ``mig_ready`` are taken low.
2. The top waits until its buffers, crossbar and migration router are empty and all slices assert ``dir_idle``.
3. The five staged masks are copied to the active masks in one cycle.
4. ``dir_init`` is pulsed to all slices, and the top waits until all ``init_busy`` outputs have fallen.
5. The ready outputs are raised again.

A directory entry is therefore not used under a mask other than the one that installed it. The masks reset to
mask k = 1 << k, so traffic that arrives before software writes them is hashed on region bits 4 to 0.

Slice units
-----------

The slice input register takes the crossbar's task at edge 5. While the FIFO is full it holds its task, so it counts
as one more entry in the credit loop.

``ltr_slice_fifo`` is the ingress FIFO of ``INGRESS_FIFO_DEPTH`` entries, in flip-flops with a clock gate per entry
and a bypass when empty. The depth is the slice's main area lever (4 to 12 accepted). A task leaves the input register
or FIFO in the cycle after it is granted a directory slot, and ``in_credit`` is pulsed from a register at the pin one
cycle later.

``ltr_dir_port`` owns the directory's single port. In each cycle it grants one slot to the initialization walk, a
migration read or write, or the next lookup, in that order of priority. The macro holds its read data for one cycle
only, so the stages after a directory read never stall. A slot is granted to a lookup only when the skid at the end of
the lookup pipeline has room for all tasks already in flight. A task that waits for a full queue therefore holds back
the FIFO and not a read.

The initialization walk writes the all-zero code word to all 256 sets of both directory macros. It runs after reset
and again on ``dir_init``, and ``init_busy`` is high during reset and the walk. The all-zero word decodes as clean data
0, which is four invalid ways and a victim pointer of 0.

``ltr_dir_lookup`` decodes both words of the set and selects the engine. The set index is region bits 7 to 0 XOR
region bits 15 to 8, so that slice masks on low region bits still reach all sets. The tag is region bits 27 to 8,
and the tag with the index gives back the whole region. A hit takes the owner of the valid way whose tag matches, and
a miss takes the hash-home engine. The ways of a word with an uncorrectable error do not hit. The word layout is given
in the interface specification, section Error correction.

``ltr_dir_update`` applies a migration as a read-modify-write. The read takes one slot, decode, modify and encode take
two cycles, and the write takes a second slot. A slice has one update in flight at a time, so two updates for one set
are applied in order. Lookups that read the set between the update's read and its write see the old set and are
ordered before the update. When one word of the set has an uncorrectable error, both ways of that word are cleared
(and the victim pointer too when it is word 0) before the operation, and the error is counted. This keeps a damaged
tag from being written back with fresh check bits. An update marked ``mig_drop`` has no effect and is counted.

``ltr_queue`` (four instances) is one engine's 256-entry queue on a pair of 256x64 macros that share address and
enable, so both halves of a record reach the decoder in the same cycle. Record bits 55 to 0 are held in the low macro
and bits 111 to 56 in the high one. A 2-entry head buffer in flip-flops feeds dispatch, and a task for an empty queue
goes straight into the head buffer. A one-entry write buffer sits in front of the macro pair. When a read and a write
are both due, the port alternates between them, so a busy queue is still read at least every second cycle. The slice
stalls only when the write buffer is full. A queue counts as full when its occupancy (macro and head buffer) reaches
its threshold, and a task for a full queue waits at the end of the lookup pipeline.

``ltr_dispatch`` (four instances) holds the engine's credit counter, which starts at ``DISPATCH_CREDITS`` = 4, and
the dispatch output register. A credit returned beyond the initial count is discarded and counted.

``ltr_slice_regs`` holds the thresholds, the 16-bit saturating error counters, the occupancy readout and the
error-injection control. Injection flips any one or two of the 64 stored bits on the next write to the chosen memory,
so that correction of data bits is tested as well as check bits. A corrected read is used and counted. An
uncorrectable directory word is treated as a miss, and a queue record with an uncorrectable half is dropped and
counted. A register access is answered 2 to 4 cycles after ``reg_valid``.

``ltr_secded_enc`` and ``ltr_secded_dec`` are a (64,57) Hamming code with an overall parity bit, purely
combinational. Code bits 56 to 0 are the data and bits 63 to 57 the check bits. The decoder outputs the corrected
data and the flags ``corrected`` and ``uncorrectable``.

Wrappers stand between the RTL and the cells: ``ltr_sram_256x64`` around ``fakeram_256x64``, ``ltr_clock_gate``
around ``ICGx1_ASAP7_75t_L``, and ``ltr_sync`` and ``ltr_reset_sync`` for the synchronizers. ``ltr_reset_sync`` builds
its test-mode bypass from ``INVx1_ASAP7_75t_R`` and ``AO22x1_ASAP7_75t_R``, which synthesis keeps (see RTL freeze). No
other RTL file names a macro or a cell.

Sizes
~~~~~

The sizes are localparams in ``rtl/ltr_sizes.vh``, included in both ``ltr_top`` and ``ltr_slice``.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``INGRESS_FIFO_DEPTH``
     - 12 (planned 8)
     - slice FIFO entries (the define ``LTR_INGRESS_FIFO_DEPTH`` overrides it for the reruns at 4, 8 and 12)
   * - ``INGRESS_BUFFER_DEPTH``
     - 12
     - entries of each top ingress buffer
   * - ``DISPATCH_CREDITS``
     - 4
     - initial dispatch credit count per engine

The plan started from 8 FIFO entries. The first synthesis chose 12 (run synth-1), the accepted depth nearest the
slice's cell estimate and the one with the most margin in the allocator's cycle model, and both levels were signed
off with it (clean-4 and clean-5). In the testbench's workload a depth of 4 gives 7,002 directory slots per 1,000
cycles, 8 gives 7,990 and 12 gives 7,999 (run slice-ports-1). Depth 4 falls short of the workload goal and is kept as
an open miss of sign-off.

Memories
--------

Each slice contains ten ``fakeram_256x64`` macros, 80 in all: the directory pair and one pair for each of the four
engine queues. The architecture first assumed ``fakeram_256x128``, one for the directory and one per queue, so five
per slice. The new memory release withdraws that shape, and each 128-bit word was rebanked onto a pair of 256x64
macros that share address and enable. Each half is coded separately, with 57 data bits and 7 check bits. The pair is
read in one cycle, so the latency is unchanged.

The memory list is built by the flow's setup from the macros installed with the kit. The setup drops
``fakeram_256x128`` from it, and the flow takes macros only from that list. A netlist check fails on any instance of
the withdrawn shape.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Per slice
     - Total
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 10
     - 80
     - directory words 0 and 1, queue low and high halves

The macro blocks M1 to M4 and has its pins on M4 along one 42 um edge. Its Liberty view is typical only, so the
timing and power figures that involve a macro are estimates.

Floorplan
---------

Slice
~~~~~

The slice core is two columns of five macros, flush with its west and east edges so that no short rows are left
beside them. The west column is mirrored so that the pins of all macros face the central logic channel. The
directory pair is the south row, and the queue pairs of engines 0 to 3 follow northward, each pair in one row facing
across the channel. The core is about 62 x 214 um (derived below), and its width is set at the first synthesis.

All slice signal pins are on the south edge, on M3 and M5. From west to east they are the dispatch ports of engines 0
and 1, then the crossbar, clock, reset, test, migration, register bus and directory control pins, then the dispatch
ports of engines 2 and 3. The pin order is listed in the integration notes, section Slice pin order. The slice routes
on M1 to M6 and brings its supply pins out on M6.

Utilization in this project is the standard-cell area over the core area outside the macros, and the slice starts at
54%. The sign-off figure ``utilisation_pct`` counts the macros and will read about 78%.

Top
~~~

The top is one row of slices in index order, unmirrored. Slices 0 to 3 are placed west and 4 to 7 east of a central
logic region about 95 um wide. The central region sits above the ingress and migration pins and below the ring pins.
It contains the ingress pipelines and buffers, the allocator, the crossbar registers, the migration router, the ring
node and the register bus. Each slice is placed directly above its dispatch pins, so its dispatch buses drop
straight to the edge. Channels between neighbouring slices are at most 12 um wide and contain only wires, port
buffers and repeaters.

A south strip under the slices carries the crossbar outputs and the migration, credit and register buses out from the
central region. It is about 40 um high.

The ingress, dispatch and migration pins are on the south edge in the engine array's order. From west to east they
are the dispatch ports of engines 0 to 15, the ingress ports 0 to 7, the migration port, and the dispatch ports of
engines 16 to 31. ``core_clk`` enters at the centre of the central region on the south edge, between bits 31 and
32 of ``ing4_task``, beside the port registers and the slices' clock pins. The ring pins, ``ring_clk``, the resets
and the test pins are on the north edge. On the same flow, the south entry reaches the port registers 78 ps earlier
than an entry on the north edge at SS (495 against 573 ps on average) and 53 ps earlier at FF, and their spread
falls from 42 to 31 ps at SS, for 0.08 mW more clock-network power at TT (run clock-entry-1). The top's pin order is a project file
that the floorplan script reads, and it is listed in the integration notes, section Top pin order.

The top routes signals on M1 to M7. M8 and M9 carry only the power mesh, with a 1.6 um strap of each rail every
10.8 um on M8 and every 5.4 um on M9. The mesh is fed at points on M9 that the sign-off configuration lists as power sources. The bumps of each
rail stand on a 44 um lattice, the two rails' lattices half a pitch apart in both directions, 15 columns by 6 rows
of each. Several points are spread across each bump.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later fix can be made in the metal layers alone (see the
integration notes, section Spare cells and metal-only changes). The clusters are placed at the start of detail
placement, after the scan chains are stitched, so the chain stitch never sees them, and detailed placement
legalizes them with the other cells. Every cluster contains the cells below. The kit has no 2:1 multiplexer, so an
AND-OR cell with one of the cluster's inverters on the select takes its place.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, the select of a multiplexer
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - a delay or a repeater on a changed wire
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - gating a request or an enable
   * - ``ao21``, ``oa21``
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
     - a set or clear term added to an enable
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 2:1 multiplexer with an ``inv`` on the select
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - an edge or a parity term
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register stage
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - the cluster's own constants

Every spare input is tied to its cluster's ``tielo`` cell, and every output is left open. The ``tiehi`` cell is a
spare constant one. The gates, the tie cells and the tie nets are dont_touch, so no repair step sizes, buffers or
removes them. The flop is not dont_touch, because the clock tree builder stops on a dont_touch sink. Its clock pin
joins the clock net of the nearest register that is clocked straight from a clock port, or else of the nearest
register, within 15 um in the slice and 20 um at the top, so that the tree builder clocks it with its neighbours. A
cluster without a register in reach gets no flop. Its ``D``, ``SI`` and ``SE`` pins are tied low, and it stays off
the scan chains (the chain check lists flops named ``spare_*_flop_*`` as off chain by rule). Spares are named
``spare_<cluster>_<kind>_<k>``, and the tie net of a cluster is ``spare_<cluster>_low``.

Mix and spacing
~~~~~~~~~~~~~~~

The cluster is sized for the smallest fixes that this design can need. A fix on one of a slice's 16-bit saturating
error counters is a gate or two on its increment or saturation term (a NAND2, a NOR2, or an AND-OR or OR-AND gate for
an added set or clear condition). A fix in the top's ring node is a register stage and a few gates (the flop, the
XOR2 for an edge, the multiplexer to hold a value). A fix on an allocator request is one gate in front of the request
(a NAND2 or NOR2 with an inverter). One cluster covers any one of these, and two neighbouring clusters cover two at
once. The cluster has 14 cells and 1.487 um2 of area, of which the flop takes 0.365 um2.

In the slice, the logic is the channel between the two macro columns, 22.6 um wide inside the macro halos and 211.7
um tall. A grid of 2 x 16 clusters gives a pitch of 11.3 x 13.2 um, so no point of the channel lies more than 12.3
um (Manhattan) from a cluster centre, and a spare wire stays shorter than the nets that the channel already routes
between the macros' pins. The 32 clusters take 47.6 um2, 1.3% of the slice's 3,732 um2 of standard cells (taps and
decap cells included).

At the top, the logic of the ingress pipelines, the allocator and the ring node is in the central region, 95.3 x
254.9 um. A grid of 6 x 16 clusters gives a pitch of 15.9 um, and every point lies within 15.9 um of a cluster centre.
Each half of the south strip, 280 x 40.5 um, holds only port buffers and repeaters, where a fix is a buffer or an
inverter on a wire, so it gets a coarser grid of 7 x 2 clusters at 40 x 20 um. No register of the top lies within
20 um of the strip's clusters or of seven clusters at the north end of the central region, so these carry no flop,
and the top has 89 spare flops. The 124 clusters take 171.7 um2, 1.3% of the top's 13,256 um2 of standard cells.

Legalization and the later placement steps spread a cluster's cells by a few micrometres, so the distances on the
routed layouts are somewhat larger than those of the grid. The hand-off list of each level (``L.spares``) gives
every spare with its cell and place and, for each kind, the largest distance from a point of the standard-cell rows
to the nearest spare of that kind.

Budgets
-------

Paths between the top and a slice are split at the slice pins, 70% of the period to the top and 30% to the slice.
Each slice input and output is registered within a few micrometres of its pin. The top's port budgets are these.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (func)
   * - ingress ``ing<i>_*``
     - south
     - input and output 555 ps
   * - dispatch ``disp<e>_*``
     - south
     - input and output 444 ps
   * - migration ``mig_*``
     - south
     - input and output 500 ps
   * - register ring ``ring_in_*``, ``ring_out_*``
     - north
     - input and output 4 ns of ``ring_clk``
   * - resets
     - north
     - ``set_max_delay``
   * - test, all ports in ``shift``
     - north
     - 4 ns of the 10 ns shift clock

The dispatch credit input takes the dispatch budget because the engines abut the south edge. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs are loaded with 10 fF. Ready outputs come straight from registers.

The static IR-drop limit of 3% per rail is split into 0.5% inside the slice and 2.5% in the top, because the drops of
the two levels add. Each macro is taken at 3 mW. SLVT is at most 32% of the cells at each level, and LVT is the base
flavour.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - slice cells
     - 27,000
     - 17,106 at the first synthesis with depth 12 (15,365 at 4, 16,235 at 8); 16,301 in the signed-off netlist and
       21,110 placed, 696 of them hold buffers (clean-4)
   * - top cells
     - 16,000 plus the ingress buffers
     - 43,446 at the first synthesis with the slices as black boxes, 44,063 with the final allocator, 17,626 of them
       registers; 44,531 in the signed-off netlist and 60,135 placed, 2,288 of them hold buffers (clean-4)
   * - slice core
     - 62 x 214 um
     - die 61.18 x 214.38 um, core 58.97 x 211.68 um
   * - top die
     - 673 x 264 um
     - 665.98 x 265.68 um, 2.51:1
   * - ``INGRESS_FIFO_DEPTH`` for sign-off
     - 8
     - 12

The slice is below its estimate because each FIFO entry costs only about 217 cells and the queues sit in the macros,
so no accepted depth reaches 27,000. Depth 12 is the nearest and was chosen. The slice was neither padded nor cut.
The top is above its estimate by the 12-entry ingress buffers (about 11,200 flip-flops) and their skids, which
the sustained rate needs (section Top units). The specification's planned sizes of 54,000 cells for the slice and
32,000 for the top are twice the estimates of the statement of work.

At the first synthesis the slice's standard cells took 2,634 um2, and the scan flops were expected to add 313.5 um2.
At 54% of the core area outside the ten macros (7,022 um2), that gives a core of 58.97 x 211.68 um and a die of
61.18 x 214.38 um, 13,116 um2. Routed, the standard cells take 3,506 um2, 696 of them hold buffers, which is 61.5% of
the area outside the macros (clean-4). The top's die of 665.98 x 265.68 um, 176,938 um2, rests on the slice's die
and on 8,275 um2 of top cells at synthesis plus 1,285 um2 of scan growth, which fill 39% of the central region.

The project's scripts measure utilization, the outline ratio, the SLVT share, the summed IR drop of both levels,
and skew and insertion delay across the levels.

Test
----

The design is full scan. The flow swaps all flip-flops for scan flip-flops after the floorplan and stitches the
chains by location after the first global placement. The slice has four chains (``scan_in[3:0]``,
``scan_out[3:0]``) of 1,198 flip-flops each. The top has 44 chains, each between ports of its own. Twelve run through
equal strips of the top's own flip-flops, and each of the 32 slice chains is wired from a top input port to a top
output port through one buffer on each side. The ring-domain flip-flops head top chain 5 and pass to the core-clock
flip-flops through a lockup latch. Clock gates take ``scan_en`` on their test enable, and ``test_mode`` bypasses the
reset synchronizers. Shift runs at 100 MHz on both clocks.

The RTL declares only ``scan_in[7:0]`` and ``scan_out[7:0]`` at the top, and the RTL stays frozen, so the floorplan
adds the ports of the other chains under names of their own. Top chains 0 to 7 use ``scan_in[k]`` and
``scan_out[k]``, top chains 8 to 11 use ``top_scan_in[k - 8]`` and ``top_scan_out[k - 8]``, and chain j of slice s
uses ``slice_scan_in[4s + j]`` and ``slice_scan_out[4s + j]``. An RTL bus is never widened, because the netlist
testbenches connect the RTL's port widths. The added pins are on the north edge over the slices, since the south
edge faces the engine array and the north edge over the central region is taken by the ring and test pins. Each
slice's eight chain pins lie over that slice, and the pins of top chains 8 and 9 lie at the east end of slice 3 and
those of chains 10 and 11 at the west end of slice 4, next to the central region.

The longest chain holds 1,469 flip-flops, against 6,995 in release 1.1, so a pattern loads in 14.70 us in place of
69.96 us (see Derivations, Scan test time).

Verification
------------

The specification and a transaction-level reference model in SystemVerilog come before the RTL. The self-checking
top-level testbench tests both levels, since each slice is tested where it stands, and all its runs together stay
under 40 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
     - Figure
   * - workload
     - sustained rate, held to the rate goal (``+min_slots_per_kcycle=7950``), and power activity
     - ``FIGURE tasks_per_kcycle``, ``FIGURE updates_per_kcycle``
   * - latency
     - unloaded latency of single tasks
     - ``FIGURE idle_latency_cycles``
   * - random
     - fully random slices and engines with credit backpressure, checked against the reference model
     - ``FIGURE random_tasks_per_kcycle`` (reported only)
   * - random_rate
     - every port saturated with tasks for uniformly random slices and engines, 72 updates per 1,000 cycles, engines
       returning credits at once, judged against the rate goal (``make bench-random-rate``, outside the twelve runs)
     - ``FIGURE tasks_per_kcycle``, ``FIGURE updates_per_kcycle``
   * - stall
     - queue thresholds at 1 and credits withheld with updates mixed in, a hot engine with a credit pause, and all
       eight ports holding 24 tasks each for one engine, whose tasks must come from the ports in turn
     - ``FIGURE hot_engine_resume_cycles``, ``FIGURE shared_slice<s>_turns``
   * - migration
     - back-to-back updates to one slice while its read-modify-writes are busy
     - ``FIGURE migration_port_stall_cycles``
   * - capacity
     - every set of every slice filled (8,192 regions, complementary tags in neighbouring sets), a hit on each, then a
       remove, an owner change and a victim replacement in each set
     - ``FIGURE capacity_hits``
   * - ecc
     - single and double bit flips through ``INJECT`` in each memory, and an update to a damaged set
     -
   * - registers
     - reset values, clamping, retry, ring pass-through, credit overflow, threshold changes and a mask change
       during traffic
     -
   * - reset_core, reset_ring, reset_both
     - each reset alone and both together, in traffic and in each phase of a register access, and a core reset
       swept across a write's acknowledge and arriving while a read's response waits behind passed flits. A ring
       reset that ends inside a core reset gets a retry from its first request, and the next access is cut by a
       core reset while its request is raised.
     -

In the sustained workload each port's tasks cover the eight slices once in every group of eight, in random order, and
are spread evenly over the engines. Updates are spread over the slices, at least 64 per 1,000 cycles, and the engines
return credits at once. The goals are at least 7,950 directory slots per 1,000 cycles (tasks plus two per update) and
an idle latency of at most 13 cycles. The workload is rerun with ``INGRESS_FIFO_DEPTH`` at 4 and at 12.

The reset runs assert each reset alone in mid-traffic and in each phase of a register access, then access each port in
the first cycle after the reset ends. They also run both resets together at their minimum length from a random start
state. A short four-state simulation checks that no control output is unknown after reset, and a scan shift
simulation passes a pattern through each chain.

The directory is shared state that migrations write while lookups read it, so two Murphi models precede the slice
RTL. One models the update operations against each directory state, the other the slice's directory pipeline cycle by
cycle with its stalls and bypasses. ``make model`` runs them outside CI, and ``make model-faults`` shows each one
failing on a broken copy (the uncorrectable-word rule, the hit search and the skid rule removed).

The update model has one set, five tags, two owners and one waiting update, and it leaves out the migration port's
skid and credits. The pipeline model has two regions on one set, two engines, a two-entry FIFO, a skid of three
entries and one update, and it leaves out queues, dispatch, credits and error correction. Its run with the RTL's skid
of four entries also passes, in 251 s, and is left out of make because it nears the five-minute limit. The models
fixed these rules, which the RTL follows:

- Each cycle the directory port grants the initialization walk, then an update's write, then an update's read, then
  a lookup. A lookup is granted only when the skid entries held at the start of the cycle, plus the tasks in the read
  and decode stages, plus one, fit in the skid. One lookup per cycle therefore needs four skid entries, the result
  register included.
- An update reads in cycle c, decodes in c + 1, modifies and encodes in c + 2 and writes in c + 3, without stalling.
  Lookups granted in c + 1 and c + 2 see the old set, and the first lookup that can see the new set is granted in
  c + 4.
- The macro's output is used only in the cycle after a read slot.
- An update whose engine lies outside the slice is dropped before any directory slot, and keeps its place in the
  order of updates. When both words of a set are uncorrectable, both are cleared.

Derivations
-----------

Slice core
~~~~~~~~~~

The ten macros cover 10 x 16.72 x 42.0 = 7,022 um2. At 27,000 cells of about 0.12 um2, scan flip-flops included, the
standard cells need 3,240 um2, which at 54% fills 6,000 um2 outside the macros. The core is then about 13,020 um2.
Five macro rows are 210 um tall, and the row gaps and core margins bring the slice to about 214 um. The width is
13,020 / 214 = 61 um, carried as 62 um, which leaves a logic channel of 62 - 2 x 16.72 = 28.6 um. Counting the macros,
the sign-off utilization is (3,240 + 7,022) / (62 x 214) = 77%, or 79% at 61 um.

The slice has 696 signal pins (456 dispatch, 116 crossbar, 34 migration, 75 register bus, 3 directory control and 12
clock, reset and scan). Over the 62 um south edge on M3 and M5 that is one pin per 178 nm on each layer, about five M3
tracks. The macros block only M1 to M4, so wires from pins below a macro column cross over it on M5 and M6 to the
channel.

Top outline
~~~~~~~~~~~

The width is eight slices, six channels between neighbouring slices, the central region and 10 um of core margin:
8 x 62 + 6 x 12 + 95 + 10 = 673 um. The height is a slice, the south strip and the margin: 214 + 40 + 10 = 264 um.
The ratio is 2.55:1 and the die area about 0.178 mm2. These figures stand before synthesis, and the outline is fixed
once the slice is sized.

South strip
~~~~~~~~~~~

At each edge of the central region the strip carries the lines of the four slices on that side. Each slice has 115
crossbar wires and 41 separate lines (reset, credits, directory control, register select and done, and 32 bits of
read data), and the migration and register buses add 73 shared wires. That is 4 x 115 + 4 x 41 + 73 = 697 tracks
running east-west on M4 and M6. With pitches of 48 nm on M4 and 64 nm on M6, one micrometre of strip holds 36.5
tracks, so 697 tracks need 19.1 um at full use. The planned 40 um keeps use below 50%, which leaves room for the
repeaters of runs up to about 300 um and for the dispatch wires that cross the strip north-south on M5 and M7. The
plan first counted about 110 bus wires with one shared read-data bus, which gave about 570 tracks.

South-edge pins
~~~~~~~~~~~~~~~

The south edge carries 8 x 114 + 32 x 114 + 66 = 4,626 signal pins. Over 673 um that is 6.9 pins per micrometre, or
one pin per 146 nm. With pins on M5 (48 nm pitch) and M7 (64 nm pitch), each layer holds a pin every 291 nm, which is
six M5 or 4.5 M7 tracks. The densest segment is under the central region, with 8 x 114 + 66 = 978 pins over 95 um,
one pin per 194 nm on each layer (four M5 or three M7 tracks). Under each slice the 456 dispatch pins take 62 um, one
per 272 nm on each layer.

Latency
~~~~~~~

The task path takes ten edges from the ingress pin to the dispatch pin: three in the top's ingress and allocation, one
for the crossbar, and six in the slice, of which one is the wire stage into the slice. The bound of 13 leaves three
cycles.

Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken at the match (edge 3). The task reaches the slice input at edge 5, leaves it in the next cycle, and
the slice's credit register pulses at edge 6. The allocator counter holds the credit at edge 7, and the next match to
use it is at edge 8. The loop is therefore 5 cycles, and a slice sustains one task per cycle only with at least 5
credits in the loop. The slice can hold ``INGRESS_FIFO_DEPTH`` + 1 tasks, because its input register holds a task
while the FIFO is full, and the counter starts at that value. All accepted depths d from 4 to 12 meet d + 1 >= 5.

Ingress buffers and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight slots per cycle give 8,000 per 1,000 cycles, and the goal is 7,950. With 64 updates per 1,000 cycles, each
taking two slots, the router must accept 7,950 - 2 x 64 = 7,822 tasks per 1,000 cycles. A one-pass match leaves slices
idle when several grant the same port. A maximum matching avoids that, but no circuit finds one in a cycle. Deeper
buffers give each port more slices to request, and the urgent-first accept steers the lost slots away from slices that
are about to run dry.

The allocator's cycle model (``model/alloc_rate.py``) covers the buffers, the match and the credit loop, with queues
and engines never holding a task back. Each point below is 15,000 cycles with 64 updates per 1,000 cycles, over seeds
1 to 3.

.. list-table::
   :header-rows: 1

   * - Buffer entries
     - Accept
     - FIFO depth
     - Traffic
     - Tasks per 1,000 cycles
   * - 8
     - round robin
     - 8
     - even
     - 7,784 to 7,798
   * - 8
     - urgent first
     - 8
     - even
     - 7,801 to 7,816
   * - 12
     - round robin
     - 8
     - even
     - 7,824 to 7,826
   * - 12
     - urgent first
     - 8
     - even
     - 7,831 to 7,840
   * - 12
     - urgent first
     - 4
     - even
     - 7,514 to 7,551
   * - 12
     - urgent first
     - 12
     - even
     - 7,852 to 7,857
   * - 12
     - urgent first
     - 8
     - random
     - 5,916 to 5,959

Eight entries fall short of 7,822 with either accept rule. Twelve entries with round-robin accept reach it with 2 to 4
tasks to spare. Twelve with urgent-first accept leave 9 to 18 at depth 8 and 30 to 35 at depth 12. A depth of 4
sustains one task per cycle on an uncontended slice but falls short of the goal under allocation conflicts. Fully
random slices fall far below it. The random_rate run holds them to the goal and fails, a listed miss of about 6,000
slots against 7,950. The extra entries add about 8 x 4 x 117 = 3,744 flip-flops to the top.

IR drop
~~~~~~~

Ten macros at 3 mW give 30 mW over a slice of 62 x 214 um, about 2.3 W/mm2 before any logic. Inside the slice the
current travels only the short path from the M6 supply pins down to the cells and macros, so the slice takes 0.5%. The
top carries the current of all eight slices and the central logic from M9 down to the slice pins, and takes 2.5%. The
design review (finding R9) starts from a recorded ASAP7 case of 1.3% at 1.6 W/mm2, with feed points spread across each
pad. Scaled to 2.3 W/mm2 that is about 1.9%, and about 2.1% with the logic added, inside the top's 2.5%.

Feed points
~~~~~~~~~~~

The feed points on M9 are spread across each bump rather than placed at its centre, to avoid crowding the current into
a few M9 stripes. A slice is 62 um wide, so at least one column of bumps of each rail lies above each slice. The
lattice holds as many columns and rows as fit on the die with both rails, so that no rail's outer column stands more
than about 36 um from the die's edge. ``make power-sources`` copies the points from the power-grid step into the
sign-off configuration, and ``make check-power-sources`` fails when the two differ.

The first grid had M8 straps every 21.6 um and a 45 um lattice of 14 by 5 bumps, whose outer VDD column stood 52 um
from the east edge. The top's own IR check (``make check-ir-top``) read 4.37% on VDD at slice 7's supply pins and
2.3% to 3.2% at the other slices, because each slice draws 62.7 mW in its own sign-off run, twice the memories'
30 mW that the estimate above started from. Denser M8 straps and the fuller lattice bring the top to 1.92% on VDD and
1.58% on VSS (run ir-2), which with the slice's 0.25% is 2.17% of the 3% limit. The sign-off command, which measures the top's
drop since its limits stopped giving the top a memory power, reads 2.21% on VDD and 1.99% on VSS on that grid
(top-power-1, and clean-4 after the new hold repair), so the two levels take 2.46% of the 3%.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times in the flow of each level: after the clock tree on placement estimates, before
detailed routing on global routes, and on the routed layout with the router's extraction. Each repair keeps a margin
that covers the difference between the flow's hold slack and sign-off's, measured on the same routed layout at FF
with ``make correlate-slice`` and ``make correlate-top``. On sign-off's own SPEF the flow's timer agrees with
sign-off to 0.1 ps at the slice's worst ends, so the differences come from the parasitics that the flow reads at each
point. The table gives the flow's slack minus sign-off's at the ends under 40 ps at sign-off, as 99th percentile and
largest value, on the layouts of clean-3 (run hold-1).

.. list-table::
   :header-rows: 1

   * - Repair
     - Parasitics
     - Slice, SI pins
     - Slice, other ends
     - Top, SI pins
     - Top, other ends
     - Margin, slice
     - Margin, top (SI pins)
   * - after the clock tree
     - placement estimates
     - 17.3 / 26.0 ps
     - 24.2 / 27.2 ps
     - 8.3 / 36.1 ps
     - 21.0 / 30.9 ps
     - 0
     - 0 (0)
   * - before detailed routing
     - global routes
     - 9.7 / 19.3 ps
     - 13.5 / 17.8 ps
     - 8.8 / 19.7 ps
     - 11.0 / 28.2 ps
     - 12 ps
     - 10 ps (8 ps)
   * - after routing
     - router's extraction
     - 7.8 / 10.0 ps
     - 9.7 / 10.6 ps
     - 4.2 / 7.9 ps
     - 7.3 / 10.1 ps
     - 15 ps (10 ps from input pins)
     - 15 ps (13 ps)

Placement estimates take every clock wire at the resistance of M5 and miss the latency behind the slice's FIFO clock
gates by 17 to 26 ps, against 6 to 14 ps elsewhere, so hold is repaired there only where it misses. Global routes
place the clock wires on their layers and bring the spread of clock arrivals to within 9 ps, and their margin is
the 99th percentile. The router's extraction gives about 12% more capacitance than sign-off's (median over the
slice's nets, resistance within 2%), so sign-off reads hold up to about 10 ps worse on the routed layout, and the
last repair keeps that much. The margins of the previous flow (25 ps after the clock tree and 20 ps on global
routes in the slice) were each larger than the difference at their point, and most of the 6,099 hold buffers of the
slice, 5,141, went to scan links (run hold-1).

The last repair of each level keeps 5 ps more than the measured difference, so that sign-off reads at least 5 ps of
hold. In the slice the hold paths from the input pins are left out of that repair and are repaired to 10 ps after
it. These paths have 333 ps for setup, and a 15 ps margin on them put delay cells on them and took 60 ps of their
setup. Their own difference to sign-off is under 5 ps (4.9 ps at most on the layouts of run memhold-1), so 10 ps
still leaves 5 ps in sign-off. The last repair of both levels also repairs setup up to 25 ps, 20 ps aimed at in
sign-off and 5 ps for the extraction difference. The top's flow repairs hold with no
driving cell on its inputs and setup with ``BUFx2_ASAP7_75t_L``, so that an input also meets hold when the chip
drives it through a stronger buffer (see Input hold).

The memories' setup and hold checks carry the same 10% derate as their delays, which makes the typical view's 50 ps
check 55 ps at every input of ``fakeram_256x64`` and at every corner. Every stage of the flow and the sign-off command
read it from the slice's constraints. Note that the timer scales a hold check by the early factor, so the early
check factor is 1.10 as well, not 0.90. The memory pins differ from sign-off by 4.6 ps at most, less than the
other ends. In release 1.1 the routed repair lifted only the ends under its 10 ps, and only up to 10 ps. The
memory pin that sign-off found worst (``g_engine[3].u_queue.u_ram_low.u_ram/wd_in[58]``) already had 12.1 ps in the
flow and was left as it was, and sign-off read 9.1 ps there. The check derate
alone would have taken that to 4.1 ps. With the derate in every stage and the 15 ps margin, sign-off reads 13.5 ps
at the worst memory pin (run memhold-1). ``make memory-pins-slice`` reports the worst setup and hold at the memory
pins in each mode and corner, from the router's timer and from sign-off's reports. It fails when a memory check
lacks its derate, or when a memory pin has less than 20 ps of setup or 5 ps of hold.

Scan links need little margin once both ends share a clock branch. Each chain is stitched through the flops of one
clock gate at a time, which left 32 of the slice's 4,348 flop-to-flop links and 97 of the top's 16,983 between
different gates in clean-4, against 2,470 and 13,730 in clean-3. Those links now carry 42 hold buffers in the slice
and 156 in the top, against 5,141 and 5,304. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are offered to
hold repair alone. At FF an ``HB4xp67`` delays about 34 ps, as much as three ``BUFx2``, in 1.4 times the area of one.

Input hold
~~~~~~~~~~

Each input of the top is captured by a port register whose clock arrives up to 85 ps after the reference register
that the port budgets count from. The ingress skid flops sit behind their own clock gates, whose branches are up to
three buffers deeper than the reference register's. With the ``BUFx2`` driving cell of the budgets, the driver's own
delay covered that, and without it 16 ingress inputs missed hold by up to 16.1 ps at SS on the layouts of release 1.0
(run input-hold-1). The flow therefore repairs hold on the inputs without a driving cell, which put a delay cell on
each input where one was needed. ``make check-input-hold`` times every input of the routed top without a driving
cell in func and shift at SS, TT and FF, and fails on any miss.

Decap cells
~~~~~~~~~~~

Decap cells are placed before detailed routing, after the last repair on global routes, guided by the static drop
of a power analysis whose sources are spread along the top straps. The cells go where the clock tree and the busiest
logic draw current, and plain fillers take the rest after routing. The kit's Liberty has no decap cells, so their
capacitance was simulated from the kit's transistor netlists at TT (run decap-1). The RVT cells are used.

.. list-table::
   :header-rows: 1

   * - Cell
     - Sites
     - Capacitance, TT
   * - ``DECAPx1_ASAP7_75t_R``
     - 4
     - 0.560 fF
   * - ``DECAPx2_ASAP7_75t_R``
     - 6
     - 1.134 fF
   * - ``DECAPx4_ASAP7_75t_R``
     - 10
     - 2.191 fF
   * - ``DECAPx6_ASAP7_75t_R``
     - 14
     - 3.249 fF
   * - ``DECAPx10_ASAP7_75t_R``
     - 22
     - 5.360 fF

The slice takes 2.5 pF and the top 25 pF. In the slice that is about 170 um2, under a tenth of the area that its
cells leave free, so that the routed repair still finds room. Sign-off's power and IR figures do not include the
decap cells, which have no Liberty view, so their leakage is not counted.

Scan test time
~~~~~~~~~~~~~~

A pattern is shifted in while the response of the one before is shifted out, so each pattern takes one load of
the longest chain at the 10 ns shift clock and one capture cycle, and the last response takes one more load. With P
patterns and a longest chain of L flip-flops the test takes (P (L + 1) + L) x 10 ns.

No ATPG has been run on the router. The figures assume 2,000 stuck-at patterns, the usual order for a compacted
stuck-at set of a full-scan design of about 230,000 placed cells with 56,000 scan flip-flops. The count scales both
releases alike, so the ratio between them holds for any count.

.. list-table::
   :header-rows: 1

   * - Chains
     - Longest chain
     - Load and capture
     - 2,000 patterns
   * - 8, each through a strip of the top and the four chains of one slice (release 1.1)
     - 6,995
     - 69.96 us
     - 139.99 ms
   * - 12 through the top and 32 slice chains
     - 1,469
     - 14.70 us
     - 29.41 ms

The test time falls by a factor of 4.76. The tester needs 44 scan inputs and 44 scan outputs in place of 8 and 8,
besides ``scan_en``, ``test_mode``, both clocks and both resets.

RTL freeze
----------

The RTL was frozen at commit efe3d81, after both levels had been placed and the slice had been routed and signed off
but for one testbench expectation. From then on CI runs coverage and mutants at both levels, and any RTL change needs
a reason from a report, a review or a failing test.

Changes after the freeze:

- ``ltr_reset_sync``: the test-mode bypass of the reset is built from two kept library cells instead of a
  conditional assignment. Reason: the crossing check of the top's sign-off (runs top-run1 and top-fix2, item
  ``reset/core_rst_n``) read ``u_alloc.gen_port[0].slice_mask_q[0]`` and 2,785 more registers as a first
  synchronizer stage. Synthesis had folded the bypass into one ``OA222x2`` cell with a redundant term from
  ``core_rst_n``, a path that holding ``test_mode`` low does not cut for the timer, so the check saw the reset pin
  reach those registers without the synchronizer. The function is unchanged.
- ``ltr_slice``: each input pin drives exactly one register input or one gate. Reason: the slice's worst setup path
  in the sign-off runs clean-3 and clean-4 ran from an input pin through a fan-out tree to the enables of the
  registers that the pin loaded, because ``in_valid`` enabled the 114 bits of the input register's task and home
  engine and ``mig_valid`` the 32 bits of the migration fields.

  .. list-table::
     :header-rows: 1

     * - Run
       - Startpoint
       - Endpoint
       - Stages
       - Setup slack, SS
     * - clean-3
       - ``in_valid``
       - a register that ``in_valid`` enables (not recorded by name)
       - not recorded
       - +6.2 ps
     * - clean-4
       - ``mig_valid``
       - enable of ``mig_region_q[7]``, one of the ``mig_*_q`` registers
       - 6
       - +3.1 ps

  The migration fields now load in every cycle, and the migration queue takes them only with ``mig_valid_q``. The
  input register's task and home engine load in every cycle in which the register does not hold, and the hold is
  taken from ``input_valid`` and the FIFO's full flag, so ``in_valid`` drives only the gate in front of
  ``input_valid``. The ports behave as before, because the top sends no task while the input register holds. The
  latency is unchanged (run slice-ports-1).
