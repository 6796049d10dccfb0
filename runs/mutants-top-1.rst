First mutants run
=================

``signoff run signoff/ltr_top.toml --only coverage,mutants`` on commit 4a4b174 passed coverage (90% of lines and of
branches) and failed mutants with 25 of 30 caught over all modules, against 26 needed. The control-logic draw passed.

::

  FAIL  mutants      1 of 2 items passed, 628 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The survivors showed where the testbench was thin, not where the design is wrong. Each mutant sits in one instance,
and the directed runs exercised only some slices and engines: an uncorrectable word 1 read in slice 2, a tag bit of an
untouched way on an update's write-back in slice 0, the read and write alternation of engine 31's queue, way 1's tag
bit 16 in slice 1, a core reset with updates waiting in slice 3's migration queue, the ring side's view of the core
reset, and the ring output flit changing while not valid. The answer is better directed runs, spread over every slice
and engine, with no change to the design.

Second draw
-----------

The default draw has passed at both levels since. A second draw at the top, ``signoff run signoff/ltr_top.toml
--only mutants --seed 2``, caught 24 of 30 on commit 3d95c37. The testbench of commit 8c3f0fb adds three checks
from the interface specification, and the same draw (mutants-seed2-2) then catches 27 of 30. The default draw still
catches 29 of 30 at the top and at the slice.

.. list-table::
   :header-rows: 1

   * - Survivor of the second draw
     - Now
     - Test or reason
   * - a decoder syndrome bit in slice 3's directory lookup (``ltr_secded_dec``)
     - caught
     - the ecc run flips one data bit in each group of the decoder's check columns, in both directory words of
       every slice
   * - ``u_ring_node.status[1]`` stuck at 0
     - caught
     - the registers run reads two unmapped addresses while passing flits hold the response back and requires
       status 3 on the first attempt
   * - the reset value of a dispatch unit's credit overflow count
     - caught
     - the extra-credit check returns a surplus credit on all 32 engines and reads ``CREDIT_OVERFLOW`` in every slice
   * - the migration skid count never reset
     - survives
     - the skid empties into the slice credits within about four cycles of reset, and a reset lasts at least 36
   * - a queue RAM's write enable stuck at 1
     - survives
     - the stray write lands on a slot that is free, and the queue reads only the entry it pops
   * - ``~|in_valid`` stuck at 1 in the datapath-empty flag
     - survives
     - the term is redundant, because a task holds an allocator credit from its grant until its lookup

Of the control draw's two survivors, a reset value of the register bus's state returns to idle in the first cycle
after reset, before any access can start, and a credit that arrives in the cycle of a delivery at a full count is an
order that the specification leaves free. Each of these survivors was run against all twelve runs of the new
testbench on a mutated copy of the netlist, and survived every run. The design is not changed for any of them.

Draw after the ring node's core-reset mend
------------------------------------------

The ring node of commit 685b1bc changes the RTL, so the default draw at the top changed too. In the record run
clean-11 (testbench of 685b1bc) it caught 28 of 30 over all modules and 20 of 20 in control logic. The two
survivors:

- mutant 17, ``u_ring_node.core_down_sync`` stuck at 0 as the condition of the WAIT state's core-reset branch, in
  the logic of ``u_ring_node.status``. The status register then keeps the previous access's value, and the node's
  core-reset flag forces error on the response unless that value is retry. The reset_both run of commit 4af9b10
  ends with that sequence (a retry from the node before its synchronizers settle after a ring reset inside a core
  reset, then a read whose request is raised when a core reset falls). A mutated copy of the RTL fails the run.
- mutant 23, bit 44 of ``modified_word0`` in ``u_slice_1.u_dir_update`` cleared in the cycles without
  ``modifying``. It cannot reach the directory after a reset. A write slot always uses the word loaded at the edge
  before it, because a write is refused only while the initialization walk runs, a reset clears the write and
  starts the walk, and a mask change starts its walk only after every update has been written and the migration
  port has closed. All twelve runs on a mutated copy with a probe for a refused or late write passed, and the probe
  fired only before the first reset. This is reasoning and a probe, not a proof.

Run mutants-top-2, ``signoff run signoff/ltr_top.toml --only bench,mutants -j 4`` on commit 4af9b10::

  PASS  bench        16 of 16 items passed, 145 s
  PASS  mutants      2 of 2 items passed, 661 s
        all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
        note: survivor 23 (all): rtl/ltr_dir_update.v:145: u_slice_1.u_dir_update.modified_word0[44] stuck at 0

Allocator turn order
--------------------

A one-line fault in ``ltr_alloc`` writes the round-robin mask as ``(8'd1 >> i) - 8'd1`` in place of
``(8'd1 << i) - 8'd1``. The mask then keeps every index above 0 after any pick, so each slice serves the ports, and
each port the slices, in the fixed order 1 to 7 and then 0. Neither draw of the sign-off command holds this fault.

The testbench of 3f99684 adds two checks. The stall run ends with all eight ports holding 24 tasks each for one
engine of slice 6, and then of slice 1. The engine's tasks must come from the ports in ascending order, wrapping from
7 to 0, until the first port runs out, as the interface specification, section Ingress ports, states. The workload
run takes ``+min_slots_per_kcycle=7950``.

Run alloc-order-1 is ``make bench`` on commit 3f99684, and ``tb/run_bench.sh`` with the same twelve runs on a copy
of its RTL with the fault (``sed -i '37s/<< i/>> i/' rtl/ltr_alloc.v`` in the copy, built with the bench's
Verilator options):

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Copy with the fault
   * - workload
     - pass, 7,855 tasks and 72 updates per 1,000 cycles (7,999 slots)
     - fail, 1,993 tasks and 72 updates (2,137 slots)
   * - stall
     - pass, 184 turns at each of the two slices
     - fail, port 1 served 24 times in a row at both slices
   * - the other ten
     - pass
     - pass

From the copy's logs::

  BENCH FAIL 12439000: shared slice 6: task 1 at engine 26 came from port 1 after port 1; ports '{'h1, 'h1, ...
  BENCH FAIL 4945000: 2137 directory slots per 1000 cycles, below 7950

Run mutants-top-3, ``signoff run signoff/ltr_top.toml --only bench,mutants -j 4`` on commit 3f99684, gives the
same draw's result as mutants-top-2::

  PASS  bench        16 of 16 items passed, 49 s
  PASS  mutants      2 of 2 items passed, 499 s
        all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Not run with this testbench: the four-state runs in the simulator (``make bench-sim``), the second draw
(``--seed 2``) and a whole sign-off. No fault confined to the ports' accept order (urgent slices first, then round
robin) was tried, and no run checks that order when a port gets grants from several slices at once.
