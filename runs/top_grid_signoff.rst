Top grid in the sign-off's drop solver
======================================

The top's grid was rebuilt against OpenROAD's drop solver (psm, ``analyze_power_grid``), which
the sign-off's drop check runs. On run L the check read 5.10% (VDD) and 5.38% (VSS) against
1.9%. Most of that drop lies in two places: along M8, which is the only horizontal supply layer
above the slices, and in the short piece of each slice pin between the nearest M7 strap and the
pin's middle, where the solver feeds the slice's current. The new grid in
``flow/top/pdn.tcl`` widens M8 and M9 to the deck's limit, puts an M7 pair over the middle of
every slice, and feeds each bump through both straps of its rail under the pad. With the
slice's M6 supply pins at 5.4 um in place of 10.8 um, the grid-only solve reads 1.84% (VDD) and
1.95% (VSS) at 1.0 times peak power, and the whole design 1.87% and 1.97%, so VSS still misses
the limit by a few hundredths of a point.

How the solver models the grid
------------------------------

The solver's own SPICE netlist (``write_pg_spice``) shows the model:

- Each via array is lumped. The V6 array of 28 cuts at an M7 strap crossing a slice pin is one
  resistor of 8.2 / 28 = 0.293 ohm. The larger M7 to M8 and M8 to M9 arrays are cut into
  tiles, each tile one resistor (for example 6.3 / 12 = 0.525 ohm).
- A slice is one current source at its centre, tied by 1 mohm to one node on every M6 supply
  pin. That node sits at the pin's middle (x = slice origin + 104.328 um), or on the V6 node
  of the strap there when the via's outline covers the middle. The current of a slice
  (154.5 mA at 108.15 mW) thus enters each pin at one point, and the pin metal between that
  point and the nearest V6 array is in series with it.

So metal helps where it shortens the path to the middle of each slice: M8 carries the current
sideways from the bump columns to that line (25 um for the slices at x = 597.672 um, 8 um for
the others), M7 must cross the pins at the middle, and more pins split the current into more
nodes.

Grid-only database
------------------

The runs used a grid-only design: the die, rows and eight slices of run L's final DEF, the grid
built by the grid script without the M1 and M2 followpins, each slice at 108.15 mW (the
slice's sign-off power), the bumps as voltage sources, and the resistances of the sign-off's
drop check (V6 and V7 8.2 ohm a cut, V8 6.3, M7 to M9 0.401 ohm a square). Each solve took
under a minute. The solver's netlist was solved again with ngspice (same node voltages, to
0.1 uV) to read the voltage of every node, and the worst slice's path was followed back to a
bump, at each node against the largest incoming current.

On run L's grid this database reads as the final DEF does in the sign-off:

==== ================ ================================
Rail Grid-only (%)    Sign-off of run L, final DEF (%)
==== ================ ================================
VDD  5.10 (35.72 mV)  5.10 (35.7 mV)
VSS  5.37 (37.57 mV)  5.38 (37.7 mV)
==== ================ ================================

Where the drop builds up
------------------------

Cumulative drop from the bump along the worst path, in mV at 1.0 times (865.2 mW in the
slices). Run L's grid is at the worst slice (``u_slice6`` for VDD, ``u_slice2`` for VSS,
x = 597.672 um). The new grid is with the slice's M6 pins at 5.4 um.

======================= =========== =========== =========== ===========
Node on the path        Run L, VDD  Run L, VSS  New, VDD    New, VSS
======================= =========== =========== =========== ===========
M9, at the V8 array     0.00        0.00        0.19        0.00
M8, after V8            0.45        0.04        0.45        0.04
M8, at the M7 strap     19.04       21.48       10.02       9.88
M7, after V7            19.69       22.19       10.56       10.16
M7, at the slice pin    22.46       23.32       11.73       10.71
M6 pin, after V6        24.35       24.90       12.85       11.75
pin middle (the slice)  35.70       37.56       12.85       13.64
======================= =========== =========== =========== ===========

On run L's grid, 52% to 57% of the drop lies along M8 and 32% to 34% in the 1.18 um of pin
between the strap at x = 596.496 um and the pin's middle (1.55 ohm at about 7 mA). On the new
grid M8 is still the largest share, 9.6 to 9.8 mV, because it is at the deck's limit.

Changes and their effect
------------------------

Each row adds to the one above, unless it says otherwise. All are grid-only solves at 1.0
times; the tag is the scratch run's name.

============================================================ ======= ======= ======
Grid                                                         VDD (%) VSS (%) Run
============================================================ ======= ======= ======
Run L's grid                                                 5.10    5.37    base
M8 about 0.5 um at 0.04 um (breaks the deck's M8.S.8)        3.65    --      m8d
and an M7 pair straddling each slice's middle                2.29    2.68    m7c
and M9 0.46 um at 0.04 um (breaks M9.S.8), 1.6M resistors    2.21    2.64    m9d
instead, M9 3 um wide (breaks M9.W.5), pads on two straps    1.74    2.10    x1
legal: M8, M9 2 um at 1 um, pads on two straps, M7 pair      2.34    2.73    y1
the same, slice pins at 5.4 um                               1.91    2.08    y2
and a flanking M7 pair (committed grid), slice pins 5.4 um   1.84    1.95    z3
committed grid, slice pins as now (10.8 um)                  2.22    2.44    z4
============================================================ ======= ======= ======

The legal grid has eight M9 pairs per bump pitch and the M7 middle pair. The densest grids
were dropped because the kit's KLayout deck asks for 1 um between M8 (and
M9) shapes that have an edge of 1 um or more, and for 2 um at most of width. The sign-off does
not judge M8.S.8 and M9.S.8, since stock blocks break them, but the grid keeps to them.

Grid as built
-------------

======== ======================================================== ============================
Layer    Straps                                                   Vias
======== ======================================================== ============================
M7       0.544 um, VDD and VSS 0.072 um apart, a pair every       V6 onto the slice pins at a
         5.417 um (a fortieth of the slice column pitch),         cut pitch of 0.078 um,
         straddling the middle of every slice; one more pair      28 cuts a crossing
         per slice column, VSS west and VDD east, 0.2 um clear
M8       2.0 um, 1.0 um apart, a pair every 6.0 um                V7 at the builder's pitch
M9       2.0 um, 1.0 um apart, a pair every 6.25 um (eight per    V8 at a cut pitch of
         bump pitch), VDD 1.5 um west and VSS 1.5 um east of      0.114 um
         each bump column
======== ======================================================== ============================

Each rail takes 33% of M8 and 32% of M9, against 19% before. The bump file
(``signoff/fxagg.bumps.toml``, ``make top-bumps``) now holds 10 points along each of the two
straps of the pad's rail under every 16 um pad, 3,420 points in all.

M7 keeps one pair per 5.417 um, against one per 5.4 um before, and the pair's straps now sit
side by side: about 21 of the 85 tracks of each pitch are blocked, against 22 before. The
flanking pairs add eight straps over the whole die height, about 80 of the die's 14,760 M7
tracks (0.5%), and their stacks onto the followpins. M8 and M9 carry no signals. The top's
M7 routing room is therefore about equal to before, and no effect on routing is expected
beyond those eight straps. This was not routed.

Slice pins
----------

The slice's M6 supply pins were asked to move from 10.8 um to 5.4 um a rail::

    add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0

On the legal grid this takes 0.43 points off VDD and 0.65 off VSS (y1 and y2), because each
pin's node carries half the current. The runs above used the slice's LEF with the pins added
at 5.4 um, not a rebuilt slice.

Full design
-----------

The committed grid was also solved on the whole design: run L's final DEF with its supply
wiring and supply pins removed and the grid built again by ``flow/top/pdn.tcl`` in OpenROAD,
with the slice's LEF carrying pins at 5.4 um, the bumps of the new floorplan, each slice at
108.15 mW and the top's 2,123,451 cells from the power table of run L's sign-off (20.21 mW), in
``make top-grid-budget-openroad`` (``flow/top/grid_drop.tcl``, 4.49M resistors for VDD).
At 1.0 times it gave::

    grid: loads times 1.000 of 8 slices of 108.150 mW, top 2123451 cells 20.214 mW, total 885.416 mW
    grid: VDD worst at slice cells 13.09 mV = 1.871% of 0.70 V, at u_slice2 (597.6720, 336.4640)
    grid: VDD worst at top cells 12.67 mV = 1.810% of 0.70 V, at clk_feed_channel_2_3 (600.4800, 230.3100)
    grid: VSS worst at slice cells 13.79 mV = 1.971% of 0.70 V, at u_slice2 (597.6720, 336.0800)
    grid: VSS worst at top cells 13.58 mV = 1.940% of 0.70 V, at clk_column_2_2 (600.4260, 230.0400)

============================================ =============== =============== =====
Figure in OpenROAD's solver (%)              Run L (VDD/VSS) New (VDD/VSS)   Limit
============================================ =============== =============== =====
Top grid to the slices, 1.0 times            5.171 / 5.423   1.871 / 1.971   1.9
Top's own cells, 1.0 times                   --              1.810 / 1.940   1.9
Top grid to the slices, 1.25 times           6.438 / 6.755   2.331 / 2.458
Top grid plus the slice's own, 1.25 times    6.969 / 7.308   2.862 / 3.011   3.0
============================================ =============== =============== =====

At 1.25 times, ``make ir-budget-signoff-solver`` on the same DEF and inputs gave::

    VDD: top grid 2.331% to u_slice2 + slice 0.531% (1.25 x 0.4246% at _106890_) = 2.862%, top's own cells 2.185%, limit 3%: met
    VSS: top grid 2.458% to u_slice2 + slice 0.553% (1.25 x 0.4424% at clkbuf_leaf_9__014913_) = 3.011%, top's own cells 2.338%, limit 3%: missed
    ir budget: FAIL, VSS over 3%

Run L's figures are those of runs/peak_power.rst, section "The budget in the sign-off's drop
solver". The slice's own drop is that of its sign-off with pins at 10.8 um (0.425% and
0.442%, times 1.25). The worst points are now at the middle of ``u_slice2`` and at the clock
buffers in the middle channel just below it (y = 230 um), both on the slice column that lies
25 um from the bump columns.

Not checked
-----------

- The grid was not routed, and the sign-off's drop check did not run on it. The figures are
  from the grid-only design and from run L's final DEF with its grid rebuilt, whose signal
  wires overlap the new M7 straps.
- VSS misses 1.9% by 0.05 points in the grid-only solve and by 0.07 points at the slices
  (0.04 at the top's own cells) on the whole design, and the two-level budget at 1.25 times
  by 0.011 points. The slice's own drop with pins at 5.4 um, likely lower, was not measured.
- The slice with pins at 5.4 um was not built. Its routing and timing, and its own drop, are
  for its own run.
- The solver's model of a slice (one node per pin) decides where the M7 pair sits. A slice
  that draws its current along its pins would see less drop, and the pair would matter less.
- The DRC deck did not run on the new grid. The widths and spacings were chosen from the deck
  and the technology LEF.
- Current density was not judged.
