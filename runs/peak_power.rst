Peak power and the static drop budget at 1.25 times
===================================================

The block's peak power is taken from the workload's steady window, where every slice takes
updates at the full rate. The slice's figure is the sign-off's own power step on the routed
slice. The top's own cells were measured on a placed top at the activity that the sign-off
command counted on the same workload. With these loads times 1.25, the top's grid drops 1.43%
(VDD) and 1.46% (VSS) from the bumps to the slices' supply pins, and the slice's own drop adds
1.87% and 1.93%, so both rails miss 3% of the supply.

Slice
-----

The figure comes from the slice's last full sign-off run (``make slice-signoff``, folder
``build/signoff/fxagg_slice`` of the sign-off build), whose power check passed. That run read
the routed slice (``final.def``), its extraction at the typical corner, the TT libraries of
the three thresholds with the macros' Liberty, and the activity of the run ``test=workload`` on
the final netlist. The slice is tested where it stands in the top's bench, and the figure is
that of ``u_slice0``. Activity was counted from 168,508 to 169,791 ns (1,283 ns, with ``clk``
at 0.834 ns), and covers 100% of 417,115 pins.

================================== =========== ==========================================
Part                               Power (mW)  Note
================================== =========== ==========================================
Internal                           63.81       cells and macros, from Liberty
Switching                          14.20
Leakage                            1.92
Macro figures of the configuration 28.80       3.0 mW per 256x128, 1.2 mW per 128x64
Total                              108.73      139.50 nJ over the window
================================== =========== ==========================================

The same total by group, as the report gives it:

================================== ===========
Group                              Power (mW)
================================== ===========
Clock                              8.43
Sequential                         20.22
Combinational                      10.27
Macros                             69.82
================================== ===========

Note that the sign-off command adds the configuration's macro figures to what the fakeram
Liberty states for each macro, so the macros carry 41.02 mW from Liberty and 28.80 mW on top.

Top
---

The top's own cells draw 10.42 mW: 6.82 mW sequential, 3.08 mW combinational and 0.52 mW on
the clock nets (7.30 mW internal, 3.10 mW switching, 0.02 mW leakage). The placed top was a
scratch placement of 47,989 cells besides taps on a die of 944.624 x 453.6 um. The sign-off
command can't give the top's power before routing, because its power step extracts the routed
wires. A run with ``--only power`` on the placed DEF simulated the workload on the top's netlist,
with the slices as RTL, and then stopped::

    ERROR power        0 of 1 items passed, 536 s
            error run: extraction found no routed net

Its activity file covers the window from 188,758 to 189,947 ns of that run (``clk`` at
0.834 ns, BENCH PASS). ``make top-power`` reads that file into the timer on the placed top at
the typical corner with placement parasitics, and sums the top's own cells:

::

    power: top 58940 cells 10.421 mW (internal 7.296, switching 3.104, leakage 0.021)
    power: 2600 of 173492 connected pins of the top's cells without a counted activity

The 2,600 pins without a count (1.5%) take the activity that the timer propagates. The placed
top has no clock tree, so the buffers of the top's own tree are not in the figure.

Block
-----

================================== =========== =============================================
Part                               Power (mW)  Run
================================== =========== =============================================
8 slices, logic                    311.29      slice sign-off, 8 x 38.91
96 macros                          558.57      slice sign-off, 64 x 6.38 and 32 x 4.70
Top's own cells                    10.42       ``make top-power`` on the placed top
Block                              880.28
Block times 1.25                   1,100.35
================================== =========== =============================================

The 256x128 macros draw 6.38 mW each (51.02 mW for the eight of a slice) and the 128x64 macros
4.70 mW each (18.80 mW for four). The estimated load in "Top grid against the bumps (DR8)",
section Assumptions, was 1,231.8 mW, 1.40 times this figure.

Static drop at 1.25 times peak power
------------------------------------

``make ir-budget`` judges both levels against 3% of 0.7 V. The top's grid is solved from the
bumps as in "Top grid against the bumps (DR8)", with each slice drawing 1.25 times its sign-off
power and each of the top's cells 1.25 times its entry in the table of ``make top-power``. The
slice's own drop is its sign-off drop from its M6 pins, times 1.25, because static drop scales
with current. The script takes the slice's power and drops from the sign-off run folder that it is given
(``SLICE_SIGNOFF_RUN``), and stops when the grid solve's loads are not that run's power times
the scale. Each rail is judged on the worst drop at any slice's pins plus the slice's worst
drop, which may lie elsewhere, and the top's own cells are judged on the grid alone.

It ran on 3 threads with ``TOP_GRID_DB`` and ``TOP_GRID_BUMPS`` on the placed top,
``SLICE_SIGNOFF_RUN`` on the slice's sign-off folder and ``TOP_POWER_TABLE`` on the table of
``make top-power``, and gave::

    peak power 880.3 mW: 8 slices of 108.73 mW, top 47989 cells 10.42 mW; judged at 1.25 times against 3% of 0.70 V
    VDD: top grid 1.432% to u_slice6 + slice 1.871% (1.25 x 1.4966% at u_credit.u_bank0.u_ram) = 3.303%, top's own cells 1.571%, limit 3%: missed
    VSS: top grid 1.461% to u_slice2 + slice 1.930% (1.25 x 1.5437% at u_credit.u_bank1.u_ram) = 3.391%, top's own cells 2.358%, limit 3%: missed
    ir budget: FAIL, VDD and VSS over 3%

==== =============== ============== ========= ============ =========
Rail Top grid to the Slice's own,   Sum       Top's own    Verdict
     slice pins (%)  times 1.25 (%) (%)       cells (%)
==== =============== ============== ========= ============ =========
VDD  1.432           1.871          3.303     1.571        missed
VSS  1.461           1.930          3.391     2.358        missed
==== =============== ============== ========= ============ =========

The slice's drop there is the one signed off before the fix of its grid (1.50% and 1.54%
against its 0.5%). With the top's grid as it is, the budget holds once the slice's own drop at
peak power is at most 1.25% (VDD) and 1.23% (VSS).

The same command on the slice's full sign-off of its new grid (commit 67f8ff5, 108.35 mW, drop
0.547% and 0.543%) passes::

    VDD: top grid 1.427% to u_slice6 + slice 0.684% (1.25 x 0.5470% at u_credit.u_bank0.u_ram) = 2.111%, top's own cells 1.569%, limit 3%: met
    VSS: top grid 1.455% to u_slice2 + slice 0.679% (1.25 x 0.5431% at u_credit.u_bank0.u_ram) = 2.134%, top's own cells 2.355%, limit 3%: met
    ir budget: PASS

The script fails when an input is missing or can't be read. It was seen to stop with exit 2 on
a grid log without its VSS line, on a report whose ``drop/VSS`` item had no figure, on a grid
log solved at 1.25 when 1.0 was judged, and, through ``make ir-budget``, on a slice run folder
that does not exist.

Routed top (run L) and the slice signed off at d1b94e9
------------------------------------------------------

The top's full sign-off of run L (runs/top_route.rst) passed its power check on the routed top:
the workload ``test=workload +spec_hclk`` counted from 267,669 to 268,538 ns, each slice taken
at the 108.2 mW of its own sign-off run (d1b94e9, which passed, runs/slice_ir.rst). Its table
of the top's own cells (``build/signoff/fxagg/power/instances.tsv``) gives them 20.21 mW, about
twice the placed figure above, now with the clock tree, hold buffers and routed wires.
``make ir-budget`` with ``TOP_GRID_DB`` on run L's final database (the placed one lacks cells
that the routed repair added), ``SLICE_SIGNOFF_RUN`` on the slice's sign-off at d1b94e9 and
``TOP_POWER_TABLE`` on that table gave::

    grid: loads times 1.250 of 8 slices of 108.150 mW, top 2123451 cells 20.214 mW, total 885.416 mW
    peak power 885.4 mW: 8 slices of 108.15 mW, top 2123451 cells 20.21 mW; judged at 1.25 times against 3% of 0.70 V
    VDD: top grid 1.434% to u_slice2 + slice 0.531% (1.25 x 0.4246% at _106890_) = 1.965%, top's own cells 1.957%, limit 3%: met
    VSS: top grid 1.456% to u_slice2 + slice 0.553% (1.25 x 0.4424% at clkbuf_leaf_9__014913_) = 2.009%, top's own cells 1.680%, limit 3%: met
    ir budget: PASS

The cell count includes the filler cells, which draw nothing. The block's peak power is thus
885.4 mW (8 x 108.15 mW for the slices and 20.21 mW for the top's own cells), and both rails
keep about a third of the 3% at 1.25 times that power. The top's own worst cells are now the
clock trunk's feeders in the middle channel (``clk_feed_channel_1_3``, 1.957% on VDD).

The budget in the sign-off's drop solver
----------------------------------------

The top's full sign-off of run L at b448bfc (runs/top_route.rst) judged the drop on the bump
array at 5.10% (VDD) and 5.38% (VSS) of 0.7 V at 1.0 times the load, where ``make ir-budget``
above gives the top grid 1.434% and 1.456% at 1.25 times. The grid script (now setting every
layer's resistance from the platform's RC settings, which left the figures above unchanged)
was run on the same final DEF with the same loads, bumps and resistances in the two solvers
(``make ir-budget`` and ``make ir-budget-signoff-solver``, tools/README.rst), at 1.25 times the
power of the sign-off's table::

    router's solver:  VDD: top grid 1.434% to u_slice2 + slice 0.531% = 1.965%, top's own cells 1.957%, limit 3%: met
                      VSS: top grid 1.456% to u_slice2 + slice 0.553% = 2.009%, top's own cells 1.680%, limit 3%: met
    OpenROAD solver:  VDD: top grid 6.438% to u_slice6 + slice 0.531% (1.25 x 0.4246% at _106890_) = 6.969%, top's own cells 4.130%, limit 3%: missed
                      VSS: top grid 6.755% to u_slice2 + slice 0.553% (1.25 x 0.4424% at clkbuf_leaf_9__014913_) = 7.308%, top's own cells 3.986%, limit 3%: missed

At 1.0 times the load, the same script in OpenROAD on the database that the sign-off built read
5.171% and 5.423%, within 0.07 points of the check. The solvers part by about four and a half
times at the worst slice point (8.05 and 36.2 mV at 1.0 times, router and OpenROAD, on the DEF
read by each), and by about two and a half times at the top's own cells with the slices'
loads set to zero (4.21 and 10.90 mV). The sign-off's current table shows each slice's current
entering the middle of each of its M6 supply pins (x 597.672 um on ``u_slice6``, up to 10 mA into
one node of a 208 um strap), where the router's solver spreads it along the pins; which model
is nearer the slice's real draw, which is spread along those pins by its own straps, was not
settled. The budget is thus met in the router's solver and missed in the sign-off's, and the
sign-off's figure is the one that counts (signoff/pending, ``fxagg:ir``).

Not checked
-----------

- The first top figure (10.42 mW) was measured placed, without a clock tree and with estimated
  wires; the routed run L's figure (20.21 mW) comes from the sign-off's power table.
- All slices are taken at the power of ``u_slice0``.
- The two levels' activity comes from two runs of the same test, with windows 20.25 us apart.
- The top's worst own cell on VSS is a clock gate of the book egress in the north-east corner of
  the die (942.894, 441.72), beyond the last bump row. It stays under 3%, but it is the top's
  weakest point.
- The macro power rests on the fakeram Liberty and the configuration's figures, which the
  sign-off command adds together.
- M8 and M9 take 0.4 ohm a square, as in the DR8 grid run.
