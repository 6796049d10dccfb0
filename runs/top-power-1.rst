top-power-1: the top's power and IR drop in the sign-off command
================================================================

The specification's limits no longer give a memory power at the top, where all 80 ``fakeram_256x64`` sit inside the
slices, so the sign-off command's power and IR checks now run at the top. This run took them alone
(``signoff run signoff/ltr_top.toml --only power,ir``, signoff 1.6d, commit 6e41e12) on the routed top of clean-3
(commit 4da1cd3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Sign-off
     - ``make check-ir-top`` (ir-3)
   * - power on the workload, TT
     - none
     - 527.1 mW, of which 502.0 mW in the eight slices at 62.74 mW each and 25.2 mW in the top's cells
     - 584.3 mW, of which 82.3 mW in the top's cells at an input activity of 0.5
   * - static drop, VDD
     - 2.5%
     - 2.21% (15.5 mV), worst inside ``u_slice_5`` at (484.191, 153.628)
     - 1.92%, worst at ``u_slice_7``'s supply pins
   * - static drop, VSS
     - 2.5%
     - 1.99% (13.9 mV), worst inside ``u_slice_1`` at (108.783, 153.244)
     - 1.66%

Lines from the command's log::

    PASS  power        4 of 4 items passed, 411 s
            note: each ltr_slice counts with the 62.74 mW of its own run
    PASS  ir           2 of 2 items passed, 784 s
            note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 414 points of power.sources

The command reads a larger drop than the project's own check although it draws 57 mW less. The two differ in how the
current enters the top's grid. The own check gives each slice copy its power as one instance load of the router's
grid analysis and the top's cells a default activity, and its worst point is at a slice's supply pins. The command
places its worst points inside the slices' outlines, at their middle height, which suggests that it spreads each
copy's current over the slice's area. How it does so was not read. The sum of both levels, 0.25% in the slice and 2.21% in the top,
is 2.46% against 3%, and ``make check-targets`` now takes both figures from the sign-off reports.
