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
