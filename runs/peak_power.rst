Peak power and the static drop budget at 1.25 times
===================================================

The block's peak power is taken from the sustained workload's steady window, where every slice
takes updates at the full rate. Every figure below is from the sign-off command's power and ir
checks on the final netlists and layouts of the release build (``make signoff`` of commit
c8d817d, runs/top_closure.rst), at the typical corner (TT, 0.7 V, the command's default), with
the activity of the run ``test=workload`` counted in its steady window.

Slice
-----

The slice is tested where it stands in the top's bench, and the figure is that of
``u_slice0``, simulated at gate level on the slice's final netlist. Activity was counted from
196,138 to 197,007 ns (869 ns, ``clk`` at 0.833 ns).

================================== =========== ==========================================
Part                               Power (mW)  Note
================================== =========== ==========================================
Internal                           63.45       cells and macros, from Liberty
Switching                          14.41
Leakage                            1.93
Macro figures of the configuration 28.80       3.0 mW per 256x128, 1.2 mW per 128x64
Total                              108.58      94.36 nJ over the window
================================== =========== ==========================================

By group, the clock takes 8.17 mW, sequential cells 20.07 mW, combinational cells 10.53 mW and
the macros 69.83 mW. The macros' share is their Liberty power (27.00 mW for the eight
``fakeram_256x128`` and 14.02 mW for the four ``fakeram7_128x64``, from the power table) plus
the configuration's figures for a macro accessed every cycle, which the command adds: 6.38 mW
for each 256x128 and 4.71 mW for each 128x64.

Top and block
-------------

The top's power check of the release build did not end in the session that ran it (runs/top_closure.rst), so the top's own cells have no figure on the released layout. With run L's 20.21 mW for them (its sign-off's power table, on a top with the same logic and an older tree), the block draws about 8 x 108.58 + 20.21 = 888.9 mW, 1.27 A at 0.7 V, and 1,111 mW at 1.25 times.

Static drop
-----------

The drop check feeds each level from its sources: the slice over its 37 M6 supply pins of each
rail, the top from the bump array (``signoff/fxagg.bumps.toml``). The two-level budget at 1.25
times peak power is ``make ir-budget-signoff-solver``: the project's grid script in the
sign-off's solver (OpenROAD's ``analyze_power_grid``) at 1.25 times the loads of the sign-off's
power table, plus the slice's own drop from its sign-off scaled by 1.25, because static drop
scales with current.

================================ ============== ============== =========
Figure                           VDD            VSS            Limit
================================ ============== ============== =========
slice, sign-off ir, 1.0 times    0.299%         0.268%         0.5%
                                 (2.09 mV)      (1.88 mV)
slice, times 1.25                0.374%         0.335%
top grid to the slices, 1.0      not judged on the release build 1.9%
================================ ============== ============== =========

The slice's worst points lie in the logic of the two spines (doc/images/slice_drop_VDD.png). The top's drop check and the two-level budget did not run to the end on the release build. On run T's grid, which the release build repeats, the project's grid script in the sign-off's solver read 1.87% (VDD) and 1.97% (VSS) at 1.0 times, and 2.862% and 3.011% at 1.25 times with the earlier slice's drop (0.425% and 0.442%) added (runs/top_grid_signoff.rst). With the new slice's 0.374% and 0.335% at 1.25 times in place of 0.531% and 0.553%, the same top-grid figures would sum to about 2.71% and 2.79%, an estimate that no run has made.

The drop maps are drawn by ``make drop-maps`` (``flow/drop_map.py``) from the voltage tables of
the two sign-off runs, each pixel the worst drop of the cell pins inside it, from white through
yellow to red at the worst: ``doc/images/slice_drop_VDD.png`` and ``slice_drop_VSS.png`` (0.5 um
a pixel), and for the top, once its sign-off has run to the end, ``top_drop_VDD.png`` and ``top_drop_VSS.png`` with the bump pads and slices outlined (not drawn yet). The script stops with exit 2 on a table without the
voltage columns and on a line whose voltage is not a number, which was seen on two such tables.

Earlier figures
---------------

The slice of d1b94e9 drew 108.15 mW in its sign-off, with drop 0.425% and 0.442%. Run L's
top drew 885.4 mW in all (20.21 mW in the top's own cells), and its sign-off read 5.10% and
5.38% on the grid of that time, which runs/top_grid_signoff.rst traces layer by layer. The first
placed top drew 10.42 mW in its own cells without a clock tree (``make top-power``).

Not checked
-----------

- All slices are taken at the power of ``u_slice0``.
- The two levels' activity comes from two runs of the same test, the slice's at gate level and
  the top's with the slices as RTL.
- Activity comes from runs without cell delays, so glitch power is left out.
- The macro power rests on the fakeram Liberty and the configuration's figures.
- No current-density limit is judged: the kit gives none.
