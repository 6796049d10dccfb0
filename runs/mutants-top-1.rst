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
