Top power grid
==============

The sign-off command stops before the top's static IR drop, so the project's own check (``make check-ir-top``)
measures it with the router's power-grid analysis on the routed top, at the typical corner. Each of the eight slice
copies draws its own sign-off run's power (62.7447 mW, its ten memories at 3 mW each included), the top's own cells
draw their timer power at an input activity of 0.5, and current enters at the M9 feed points of the sign-off
configuration.

ir-1 ran on the top of commit 7134f59, whose M8 straps stood every 21.6 um and whose bumps stood on a 45 um lattice
of 14 by 5 of each rail::

  FAIL IR drop ltr_top: VDD 4.37%, VSS 4.06%, limit 2.5% of 0.7 V, 8 copies of ltr_slice at 62.7447 mW,
  81.1 mW in the top's cells

The worst VDD pins were at slice 7, the worst VSS pins at slice 0, and the other slices read 2.3% to 3.2% on VDD. The
outer VDD bump column stood 52 um from the east edge and the outer VSS column as far from the west edge, because the
lattice's count of columns left out one that fits with both rails interleaved. The plan's estimate of about 2.1% had
started from the memories' 30 mW a slice, and the slice's own run gives twice that.

Before the flow was changed, variants of the grid were laid on a scratch copy of the routed top and measured with
the same check (VDD and VSS):

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - first grid
     - 4.37%
     - 4.06%
   * - M8 straps every 10.8 um
     - 3.33%
     - 2.25%
   * - M7 straps twice as wide
     - 3.79%
     - 3.68%
   * - M9 straps 3.2 um wide
     - 3.39%
     - 3.33%
   * - M8 every 10.8 um and the full 44 um lattice (15 by 6)
     - 1.92%
     - 1.57%
   * - the same with M9 straps every 5.4 um
     - 1.29%
     - 1.41%

M9 straps wider than 2 um were ruled out by the deck's maximum width of M9, and wider M7 straps would take signal
tracks. The flow took the fourth variant, which keeps every strap at a width and spacing that the first grid had
already passed DRC with. ir-2 ran on the top rebuilt from it (commit 39a150b)::

  PASS IR drop ltr_top: VDD 1.92%, VSS 1.58%, limit 2.5% of 0.7 V, 8 copies of ltr_slice at 62.7447 mW,
  81.9 mW in the top's cells

With the slice's 0.25% the two levels drop 2.17% of the 3% limit. The figure is an estimate: the slice power is one
typical-corner figure with the memories at 3 mW, the top's activity is a default and not the workload's, each feed
point is taken as a 1.6 um square, and the solver spreads each slice's current evenly over its supply pins, so the
slice's own grid counts only in the slice's figure. The check was seen to fail on a missing database and on ten
times the slice power, and to pass on a tenth of it (``make check-ir-top-cases``). DRC of the new grid has not been
run yet.
