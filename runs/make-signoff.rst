make signoff from a clean checkout
==================================

``make signoff`` was run from a fresh clone, with ``build/`` a link to an empty folder, and
``SIGNOFF_ARGS=--record``. It builds both levels to GDS, runs the sign-off command on the slice and then on the top,
and runs the project's own checks.

clean-1 (commit 5dd470a)
------------------------

The slice was laid out in 197 s and signed off in 526 s::

  SIGNOFF PASS ltr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rebuilt slice and top had the same DEF files as the working build. The top's whole run passed 20 checks, DRC,
LVS, slack in every mode and corner, crossings, gatesim and mutants among them, and failed electrical::

  FAIL  electrical   12 of 13 items passed, 1412 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: ing3_valid, ing5_valid

Setup repair at the clock stage had taken out the input buffers of those two ports. The run was stopped after
24 minutes, before routing, clocks, the exceptions audit, power and record had reported, so that a clean run could
be made on the fix. The flow now keeps every buffer on a port's net once the ports are buffered (commit 87e0b2a).
On the rebuilt top, ``--only slack,electrical`` (top-fix5) passes both::

  PASS  electrical   13 of 13 items passed, 946 s
  PASS  slack        42 of 42 items passed, 947 s
  figures: period_ns=1.111 setup_slack_ns=0.028917 hold_slack_ns=0.000839

The hold slack of 0.8 ps is on a scan link, ``u_ingress_7.gen_entry[5].data_q[2]`` to the scan input of
``u_ingress_6.gen_skid[0].task_q[36]``, which the flow repaired to its 5 ps scan margin.
