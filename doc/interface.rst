Zilina-LTR interface
====================

The task router takes 112-bit task records on eight ingress ports and delivers each record to one of 32 engine
dispatch ports. The engine is the owner of the record's memory region, as held in the region directory, or the
region's hash-home engine when the directory has no entry for it. The directory is kept current by migration updates,
and software reaches the configuration and error counters over the register ring.

Every port and register that a user of the block can see is described here. The top level is ``ltr_top``. The slice
``ltr_slice`` is hardened once and placed eight times inside it, and its own ports are listed for integration only.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.111 ns (900 MHz). Every port but the ring ports is sampled and driven on its rising edge.
   * - ``ring_clk``
     - in
     - Register-ring clock, 10 ns (100 MHz), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous assertion.

Both clocks must run while either reset is asserted. Each reset must be held low for at least 40 ns, which is four
``ring_clk`` cycles and 36 ``core_clk`` cycles. That length lets the other domain's synchronizer see the reset and
lets every pipeline stage and the ring handshake return to idle. The two resets may be asserted and released in any
order and at any time relative to each other.

Reset of the core domain alone
  Every task and update inside the router is discarded, the directory is cleared by the initialization walk, the hash
  masks return to their reset values, the slice registers return to their reset values and all error counters are
  cleared. ``ing<i>_ready`` and ``mig_ready`` are low from the cycle after ``core_rst_n`` falls until the
  initialization walk has finished, which takes 256 ``core_clk`` cycles after the internal reset is released (at most
  265 cycles after ``core_rst_n`` rises). The core reset reaches the slices through two registers, so an engine
  samples ``disp<e>_valid`` low at the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls and at every
  later edge of the reset. An engine must ignore ``disp<e>_valid`` while ``core_rst_n`` is low. The dispatch credit
  counters reload to their initial count, so the engines' receive buffers and credit logic must be reset by the same
  ``core_rst_n``, with both ends starting empty. A register access that is pending on the ring side when the core
  reset arrives is answered with the status ``error``, and a request that arrives while the core domain is in reset is
  answered with ``retry``. If the response to such a pending access is on ``ring_out_flit``, with ``ring_out_valid``
  high, at the fourth rising edge of ``ring_clk`` after ``core_rst_n`` falls or earlier, it can still carry the core
  side's status, and one seen at any later edge carries ``error``. The ring side sees the core reset through a
  two-stage synchronizer, so a request that arrives up to three ``ring_clk`` cycles after ``core_rst_n`` falls can be
  taken and then answered with ``error``, and ``retry`` can still be answered up to three ``ring_clk`` cycles after
  ``core_rst_n`` rises.

Reset of the ring domain alone
  From the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls until the end of the ring reset, the ring node
  outputs no flit (``ring_out_valid`` is low) and drops every flit that arrives. A flit that it sent before that edge
  is still seen at it. The ring reset is released through a two-stage synchronizer, so the ring node takes its first
  flit at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a flit that arrives earlier is
  dropped. That edge is the end of the ring reset at the port. If the core side is running an access for the ring side
  when the ring reset arrives, the access is completed on the core side (a write takes effect) and its response is
  discarded. A request that the ring side has not raised to the core side before that edge is never performed. One
  raised before it may still be performed. Software must therefore treat an access that was pending across a ring
  reset as done or not done. The core domain and its traffic are not affected.

No port accepts a transfer while the logic behind it is in reset or while the directory initializes.

Task record
-----------

A task record is 112 bits. Bits 39 to 0 are the address of the task's main data, and the router reads only these.
Bits 111 to 40 are carried unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Use
   * - 111:40
     - payload
     - not interpreted
   * - 39:12
     - region
     - the 4 KiB region, 28 bits
   * - 11:0
     - offset
     - not interpreted

Region hash
~~~~~~~~~~~

Hash bit k (k = 0 to 4) is the parity of ``region & mask_k``, where ``mask_k`` is the active 28-bit hash mask k.
Hash bits 2 to 0 give the slice s, and hash bits 4 and 3 give the hash-home engine h within that slice. The
quadrant engine number of engine j of slice s is 4s + j, so slice s serves dispatch ports 4s to 4s + 3.

Directory
~~~~~~~~~

Each slice holds 256 sets of four ways. The set index of a region is ``region[7:0] ^ region[15:8]`` and its tag is
``region[27:8]``. A way holds the tag, a 2-bit owner (the engine within the slice) and a 2-bit state, 01 for valid.
The states 00, 10 and 11 are invalid, and the router writes only 00 and 01.

A task's lookup hits when a valid way of its set holds its tag. The task then goes to the owner's engine, 4s + owner.
Otherwise it goes to the hash-home engine, 4s + h. Ways held in a word with an uncorrectable error never hit.

Ingress ports
-------------

Eight ports, i = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ing<i>_valid``
     - in
     - 1
     - a task is offered
   * - ``ing<i>_task``
     - in
     - 112
     - the task record
   * - ``ing<i>_ready``
     - out
     - 1
     - the port can take a task, driven from a register

A task is transferred on each rising edge of ``core_clk`` at which ``ing<i>_valid`` and ``ing<i>_ready`` are both
high. ``ing<i>_ready`` can fall while ``ing<i>_valid`` is high, and the sender must then hold the task. Tasks from one
port that go to one engine leave in the order in which they were accepted. Other tasks have no defined order between
them, except that ports share a slice in turn. While several ports keep tasks waiting for one slice and hold none
for another slice, the slice takes one task from each of them in turn, in ascending port order wrapping from port 7
to port 0. Tasks that such ports send to one engine therefore leave in that order.

Dispatch ports
--------------

Thirty-two ports, e = 0 to 31, one for each engine of the quadrant.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``disp<e>_valid``
     - out
     - 1
     - a task is delivered in this cycle, driven from a register
   * - ``disp<e>_task``
     - out
     - 112
     - the task record, unchanged from ingress
   * - ``disp<e>_credit``
     - in
     - 1
     - one receive entry was freed, one pulse per entry

The router delivers a task only while it holds a credit for the engine. The credit count after reset is 4, so each
engine must have at least four receive entries, and it must accept every task that is delivered. An engine returns one
credit per entry by holding ``disp<e>_credit`` high for one cycle per credit. A credit returned beyond the count after
reset is counted as a credit overflow and discarded.

Tasks for one engine leave its queue in the order in which they entered it.

Migration-update port
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``mig_valid``
     - in
     - 1
     - an update is offered
   * - ``mig_update``
     - in
     - 64
     - the update
   * - ``mig_ready``
     - out
     - 1
     - the port can take an update, driven from a register

An update is transferred as on the ingress ports.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:34
     - reserved
     - ignored
   * - 33
     - op
     - 0 set-owner, 1 remove
   * - 32:28
     - engine
     - quadrant engine 0 to 31, the new owner for set-owner
   * - 27:0
     - region
     - the region to update

The update goes to the slice that the region hashes to. There it is applied as a read-modify-write of the region's
set, which takes two of that slice's directory slots.

set-owner
  When a valid way holds the tag, its owner becomes ``engine[1:0]``. Otherwise the tag is installed in the lowest
  numbered invalid way with owner ``engine[1:0]``. When every way is valid, the way named by the set's victim pointer
  is replaced and the pointer advances by one, modulo 4.

remove
  A valid way that holds the tag is made invalid. When no way holds it, the set is unchanged.

An update whose engine is not served by the region's slice (``engine[4:2]`` differs from the slice number) is dropped
without effect and counted in that slice's ``UPDATE_DROPPED`` counter. It takes no directory slot and keeps its
place in the order of updates.

When a word of the set has an uncorrectable error, both ways of that word are made invalid (and the victim pointer
set to 0 when it is word 0) before the operation is applied, and the error is counted once, as for any read. When
both words are uncorrectable, both are cleared. A damaged tag can
therefore never be written back with fresh check bits.

Updates are applied in the order in which they were accepted. Two updates for one set are applied one after the other,
because a slice has one update in flight at a time.

Ordering between updates and tasks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directory port of a slice serves migration reads and writes ahead of lookups. A task for region R sees the effect
of every update for R that was accepted at ``mig_update`` at least 48 ``core_clk`` cycles before the task was
accepted at its ingress port. It sees no update that is accepted after the task leaves its dispatch port. Between
those two points a task may see the directory before or after the update. The bound of 48 cycles holds when no more
than two other updates, for any slice, were accepted in the 48 cycles before it.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - a flit arrives, on ``ring_clk``
   * - ``ring_in_flit``
     - in
     - 64
     - the flit
   * - ``ring_out_valid``
     - out
     - 1
     - a flit leaves, on ``ring_clk``
   * - ``ring_out_flit``
     - out
     - 64
     - the flit

The ring has no flow control. Every flit that arrives is passed on, answered or dropped.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:62
     - kind
     - 0 read request, 1 write request, 2 response, 3 other
   * - 61:58
     - hops
     - routers still to pass before the request is taken
   * - 57:56
     - status
     - in a response: 0 done, 1 retry, 2 error, 3 no such register
   * - 55:48
     - tag
     - copied from the request into its response
   * - 47:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data in a response

A request with ``hops`` at 0 is for this router. It is taken off the ring, and its response is sent later with the
same tag and address, with ``hops`` at 0. A request with ``hops`` above 0 is passed on with ``hops`` one lower.
Responses and flits of kind 3 are passed on unchanged. A flit that is passed on leaves one ``ring_clk`` cycle after it
arrives. A response leaves in the first cycle in which no flit is passed on and no ``retry`` is sent. Outside a ring
reset, ``ring_out_flit`` holds the last flit sent while ``ring_out_valid`` is low. From the start of a ring reset
until the first flit after it, its value is undefined.

The router holds one access at a time. A request that arrives while an access is pending is answered with ``retry``,
and so is a request that arrives while the core domain is in reset. A request that arrives while a response waits is
answered with ``retry``, and one that arrives at the edge at which the response leaves is taken. A request to an
address that holds no register is answered with ``no such register`` (status 3), and a write to it has no effect. A
read response of a write request carries the write data. The data field of a ``retry``, ``error`` or ``no such
register`` response carries no meaning.

Register map
------------

The address is ``{unit[7:0], offset[7:0]}``. Unit 0 holds the top registers and unit 1 + s the registers of slice s.
Registers are 32 bits wide. Bits not listed read 0 and ignore writes.

Top registers (unit 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - R
     - 0x4C545201
     - block identifier
   * - 0x01 to 0x05
     - ``MASK0`` to ``MASK4``
     - RW
     - 1 << k
     - staged hash mask k in bits 27:0
   * - 0x06
     - ``MASK_COMMIT``
     - W
     -
     - writing 1 to bit 0 starts a mask change, reads 0
   * - 0x07
     - ``STATUS``
     - R
     - 0
     - bit 0 is set while no slice runs its initialization walk, so it is clear during a mask change's walk, bit 1
       while a mask change is in progress
   * - 0x08 to 0x0C
     - ``ACTIVE_MASK0`` to ``ACTIVE_MASK4``
     - R
     - 1 << k
     - active hash mask k

Writing ``MASK0`` to ``MASK4`` does not change the hash. A mask change makes ``ing<i>_ready`` and ``mig_ready`` low,
waits until every accepted task has been looked up and every accepted update applied, copies the five staged masks to
the active ones, clears every slice's directory by the initialization walk, and then raises the ready signals again.
A directory entry therefore never outlives the mask under which it was installed. Tasks already looked up keep their
engine. A ``MASK_COMMIT`` write while a change is in progress is ignored. The staged masks must not be written while
``STATUS`` bit 1 is set, because the change may take either the old or the new staged value.

Slice registers (unit 1 + s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 to 0x03
     - ``THRESHOLD0`` to ``THRESHOLD3``
     - RW
     - 256
     - occupancy at which engine j's queue counts as full, bits 8:0
   * - 0x04
     - ``DIR_CORRECTED``
     - R, W clears
     - 0
     - directory words with a corrected error
   * - 0x05
     - ``DIR_UNCORRECTABLE``
     - R, W clears
     - 0
     - directory words with an uncorrectable error
   * - 0x06
     - ``QUEUE_CORRECTED``
     - R, W clears
     - 0
     - queue records with a corrected error
   * - 0x07
     - ``QUEUE_UNCORRECTABLE``
     - R, W clears
     - 0
     - queue records dropped for an uncorrectable error
   * - 0x08
     - ``UPDATE_DROPPED``
     - R, W clears
     - 0
     - updates whose engine is outside the slice
   * - 0x09
     - ``CREDIT_OVERFLOW``
     - R, W clears
     - 0
     - credits returned beyond the count after reset
   * - 0x0A
     - ``INJECT``
     - RW
     - 0
     - error injection, below
   * - 0x0B
     - ``STATUS``
     - R
     - 0
     - bit 0 is set while the directory initialization runs
   * - 0x0C to 0x0F
     - ``OCCUPANCY0`` to ``OCCUPANCY3``
     - R
     - 0
     - tasks in engine j's queue and head buffer, bits 8:0

A threshold write takes the whole 32-bit value: 0 is stored as 1 and any value above 256 as 256. The error counters
are 16 bits wide and saturate at 0xFFFF. A write of any value clears a counter. An event in the cycle of the clearing
write is lost.

A register write during traffic takes effect from the cycle after the core side performs it. A threshold lowered below
the present occupancy stops new tasks to that queue and drops none.

A directory word counts each error once per read, so one damaged set can count once per lookup. A read of
``UPDATE_DROPPED`` counts every drop of an update accepted at ``mig_update`` at least 48 ``core_clk`` cycles before
the read request arrives at the router. A drop accepted later may or may not be counted yet, because it keeps its
place behind the slice's waiting updates.

``INJECT`` flips stored bits on the next write to one memory:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - memory
     - 0 directory word 0, 1 directory word 1, 2 + 2j engine j's low half, 3 + 2j its high half
   * - 9:4
     - bit_a
     - first bit to flip, 0 to 63 of the stored word
   * - 15:10
     - bit_b
     - second bit to flip
   * - 17:16
     - count
     - 0 off, 1 flip ``bit_a``, 2 flip ``bit_a`` and ``bit_b``

The next write to the chosen memory after ``INJECT`` is written with a nonzero count stores the flipped word, and the
count then returns to 0. A stored word holds data bits 56:0 and check bits 63:57. ``bit_a`` equal to ``bit_b`` with a
count of 2 flips nothing. A count of 3 acts as 2. A memory value of 10 to 15 names no memory, so the injection stays
pending until ``INJECT`` is written again. The writes of the initialization walk neither carry nor use up a pending
injection.

Error correction
----------------

Every 64-bit memory word is a (64, 57) SEC-DED code word, with data in bits 56:0 and check bits in 63:57. A queue
record is held as two words, bits 55:0 of the record in the low half and bits 111:56 in the high half, with data bit
56 of each word at 0. A directory set is held as two words. Word 0 holds way 0 in bits 23:0, way 1 in bits 47:24 and
the victim pointer in bits 49:48. Word 1 holds way 2 in bits 23:0 and way 3 in bits 47:24. A way holds the tag in
bits 23:4, the owner in bits 3:2 and the state in bits 1:0. Unused data bits are written as 0.

A corrected read is used and counted. A record with an uncorrectable error in either half is dropped and counted, and
the engine's credit is not used.

Queues
------

Each engine has a queue of 256 tasks and a head buffer. A task whose engine's queue holds the threshold number of
tasks or more waits at the head of its slice's pipeline, and the tasks behind it wait too. It never overtakes or is
overtaken by a task for the same engine.

Latency and rate
----------------

A task that meets no contention, with its slice's FIFO and its engine's queue empty and a dispatch credit available,
leaves its dispatch port 10 ``core_clk`` cycles after it is accepted at its ingress port. The bound is 13 cycles.

With tasks spread evenly over slices and engines, and the engines returning credits at once, the router accepts close
to eight tasks per cycle, less two directory slots per migration update. This rate holds only for traffic in which
each port's tasks cover the eight slices evenly, such as the sustained workload of the specification, section
Verification. When each task's slice is uniformly random and every port is saturated, ports that want the same slice
in a cycle hold each other back, and the router accepts about 5,900 tasks per 1,000 cycles, about 6,000 directory
slots with 72 updates, against the goal of 7,950 (``make bench-random-rate``).

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - top chains 0 to 7, through the top's own flops
   * - ``top_scan_in``, ``top_scan_out``
     - in, out
     - 4
     - top chains 8 to 11, through the top's own flops. The layout adds these ports, which the RTL lacks.
   * - ``slice_scan_in``, ``slice_scan_out``
     - in, out
     - 32
     - bit 4s + j carries chain j of slice s. The layout adds these ports, which the RTL lacks.

In functional operation ``scan_en`` and ``test_mode`` are held at 0, and the scan outputs carry no meaning. For shift,
both resets are held high and ``core_clk`` and ``ring_clk`` are driven by the same 10 ns clock, because one chain
passes from the ring domain into the core domain through a lockup latch. A chain's output is the complement of the
bit shifted in when the chain holds an odd number of inverting stages, and the chain lengths and inversions are given
in the integration notes.
