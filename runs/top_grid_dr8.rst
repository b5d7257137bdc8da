Top grid against the bumps (DR8)
================================

The top's grid was solved for static drop from the bump array on the placed top, to decide
whether the grid of the plan holds the top's share of the drop limit, 1.9% of the supply at
workload power. It does not: with one strap pair per bump line on M8 and M9 the drop is 2.1%
from the macros alone and 10.8% at the estimated load. With six strap pairs per bump pitch
the worst drop is 1.65%, and that grid is the one that ``flow/top/pdn.tcl`` builds.

What ran
--------

``make top-grid`` solves ``flow/top/grid_drop.tcl`` on ``build/fxagg/placed.odb`` for VDD and
VSS, with the bumps as voltage sources, and reports the worst drop at the slices' supply pins
and at the top's own cells. The top was placed around the slice abstract of the slice flow
(208.656 x 199.8 um), so the die is 944.624 x 453.6 um with 19 x 9 bumps. The other grids
of the table were built on the same placement with only their M8 and M9 strap pitch changed,
and each was solved at three loads.

Assumptions
-----------

All loads are estimates, placed where the cells are.

==================================== ========================================================
Item                                 Value
==================================== ========================================================
Supply                               0.7 V, the typical corner's nominal supply
Bumps                                19 x 9 at 50 um, checkerboard, first at (22.312, 26.8)
Bump pad                             16 um on its rail's M9 strap, as 10 source points
                                     1.6 um apart (``build/fxagg/bumps.toml``)
M8, M9 sheet resistance              0.4 ohm a square, as M7, since the kit gives none
Vias                                 8.2 ohm a cut for V6 and V7, 6.3 for V8
Macros                               3.0 mW for each 256x128, 1.2 mW for each 128x64:
                                     28.8 mW a slice, 230.4 mW for the block
Slice logic                          124.7 mW a slice
Top logic                            3.8 mW for 43,635 placed cells
Total                                1,231.8 mW
==================================== ========================================================

The logic figures are what the timer gives at the typical corner with its default activity:
for the slice on the placed slice of the slice flow (90,045 cells, 34.3 mW in flops and
89.7 mW in gates, before its clock tree), for the top on its own placed cells. Most of the
top's registers sit behind clock gates, which is why its figure is small. The default
activity probably overstates the slice's arithmetic, so the table also gives a load of
45 mW a slice (0.5 uW a cell) and the macros alone. Each slice draws its power through the
vias from the top's M7 straps onto its M6 supply pins. Its own grid below M6 is the slice's
0.5% and is not in these figures.

Results
-------

Worst static drop per rail, VDD / VSS in % of 0.7 V, anywhere on the die.

============================================= ============== ============== ==============
M8 and M9 strap pairs per 50 um bump pitch    234 mW         594 mW         1,232 mW
                                              (macros only)  (45 mW logic)  (124.7 mW)
============================================= ============== ============== ==============
one, beside each bump line (plan)             2.13 / 1.79    5.21 / 4.34    10.76 / 8.93
four, 12.5 um per rail                        0.51 / 0.75    1.03 / 1.27    2.14 / 2.41
six, 8.33 um per rail (built)                 0.41 / 0.56    0.78 / 0.89    1.62 / 1.65
============================================= ============== ============== ==============

Lines of the report for the grid that is built::

  grid: 8 slices of 153.5 mW (macros 28.8, logic 124.7), top 43635 cells 3.8 mW, total 1231.8 mW
  grid: VDD worst at slice cells 11.31 mV = 1.616% of 0.70 V, at u_slice6 (597.6720, 123.1360)
  grid: VDD worst at top cells 9.88 mV = 1.411% of 0.70 V, at rebuffer9702 (770.6880, 226.5300)
  grid: VSS worst at slice cells 11.53 mV = 1.647% of 0.70 V, at u_slice2 (597.6720, 336.0800)
  grid: VSS worst at top cells 10.44 mV = 1.491% of 0.70 V, at u_config.markup\[80\]$_DFFE_PP_ (420.9840, 1.6200)

With the bumps as two source points each, without the pad, the same grid drops 2.40% (VDD)
and 2.43% (VSS) at 1,232 mW, so the pad that each bump lands with must stay in the sign-off's
source list.

Cause and fix
-------------

With one strap pair per bump line, each rail has a 1.6 um strap every 50 um on M8 and M9, and
its bumps are 100 um apart along a line. At 0.4 ohm a square such a strap has 0.25 ohm/um, and
the drop along the straps between bumps is most of the total: the worst points lie in the north
row of slices between two bump rows, and in the north margin beyond the last row. M8 and M9
carry no signals, so five more strap pairs now run between neighbouring bump lines. A pair takes
8 um, so six pairs per 50 um are as dense as the straps go. The pairs beside the bump lines are
where they were, and every pad still lands on its own rail's strap. This adds to the plan, which
asked for one strap per rail beside each bump line.

With six pairs the grid holds 1.9% up to about 1.42 W of load in the same distribution,
1.15 times the estimate. Doubling the M7 straps over the slices (2.7 um in place of 5.4 um per
pair) took a further 0.2% off in a trial, but also doubles the via stacks that the M7 straps
drop into the middle channel, and was not kept.

An earlier run on a stand-in slice of the planned size (168 x 172 um, a die of 782 x 398 um)
and a load of 393 mW gave 3.75% for the plan's straps and 1.26% for four pairs.

Not checked
-----------

- The loads are estimates. Sign-off's drop check uses the workload's power on the routed
  layout.
- The slice abstract is the slice flow's present one. The slice holds 90,045 cells, against
  the plan's 36,000, and its power and size may still change.
- Sign-off places a square of strap width at each source point and joins them as pins, where
  this run reads them as voltage sources of the same size. Both use the same points.
- The vias of the grid were not checked against the design rules, and current density was not
  judged.
