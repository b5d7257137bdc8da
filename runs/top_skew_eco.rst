Run W: useful skew, edge cells and output trim in the top's sign-off ECO
=========================================================================

Run V (runs/top_signoff_eco.rst) met hold at the top, at sign-off and in flat timing, but stayed
below the release 1.0 figures elsewhere: sign-off setup at SS -25.5 ps at 16 ends (-91.7 ps in
all) against -28.8 ps at 6 ends (-49.8 ps), one slew pin at 0.373 ns against 0.360 ns, and flat
setup -83.2 ps at ``fil_ready`` against -73.9 ps. Run W is run V's routed top (run U's placement
and routing, run V's first ECO) with the second ECO's two rounds done again with three more
steps. Nothing was placed or routed anew but the edits.

The causes
----------

Timed on the sign-off's own extraction of run V's final layout (a scratch session with the
sign-off's libraries, SDC procedures and SPEF; its register ends read within 0.3 ps of the sign-off's
report), the ends that the sizing repair left were:

* clock-gate enables (``u_egress.u_bk1.u_spare_gate`` -25.3 ps, the normalizer's code gate
  -9.6 ps, a north book-chain gate -8.0 ps, ``u_egress.u_bk1.u_main_gate`` -3.4 ps). A gate's
  enable is checked at its clock input, which the tree reaches one gate and two or three buffer
  levels ahead of the registers that the gate clocks, about 140 ps early at SS, so an enable
  has that much less of the period than a register would;
* registers at the end of long wires: the configuration bus to the far registers
  (``u_config.far_wdata[105]`` -12.7 ps, ``u_config.check_far[3]`` -7.1 ps), the fill trunk
  (``u_fill.far_data[277]`` -11.8 ps) and the broadcast trunk (``branch_high[533]`` -7.1 ps and
  ten ``trunk_data`` bits by up to 5.3 ps).

Every one of them but the north book-chain gate had room on the other side: the paths leaving
the register, or leaving the gate's registers, had 15 to 420 ps to spare, and hold at their
inputs 36 to 550 ps at SS. That is room for useful skew, which the repair by sizing does not use.

The slew pin ``_35903_/A1`` ends ``net2472``, from a BUFx16f at y = 232.47 um in the middle
channel to the load at y = 12.96 um in the south margin, 219.5 um of M7 over ``u_slice5``. The
rows stop 2 um from a slice, so the driver could sit 6.4 um lower and the load 8.5 um higher:
the wire over the slice is what sets the slew, and no repeater can stand on it.

``fil_ready``'s flat setup path at SS carried an INVx1 (LVT) that drives a long wire, with an
output slew of 131.8 ps and 59.6 ps of delay, which also slowed the hold buffer after it to
54.4 ps. In flat timing with that one cell replaced (a scratch session on run W's first layout),
INVx2 in RVT took ``fil_ready`` from -92.3 to -66.1 ps at SS and its hold at FF from +13.0 to
+2.0 ps, and the same swap on ``lad_ready``'s inverter from -71.0 to -37.2 ps and +20.4 to
+6.2 ps; INVx2 in LVT left ``fil_ready``'s hold at -0.3 ps.

The steps
---------

Each round of ``make top-signoff-eco`` (``tools/hooks/top_signoff_eco.tcl``, settings in
``flow/top/skew.mk``), on OpenROAD's extraction of the last database, now runs, before its
repairs:

#. ``flow/top/edge_cells.tcl``: where a load's slew at SS is over 280 ps on a net whose driver
   and load lie on either side of a slice, the load, and the driver when it is a buffer, move to
   the row 2.3 um from the slice's edge, keeping their x.
#. ``flow/top/output_trim.tcl``: on the worst setup path to ``lad_ready`` and ``fil_ready``, a
   cell with an output slew over 100 ps is sized up one step in RVT; this session's hold repair
   then leaves those two outputs, whose binding hold is flat timing's (the sign-off read their
   hold at FF at +86.5 and +93.7 ps on run V).
#. after the limits' repair, ``flow/top/useful_skew.tcl``: each end under 5 ps of setup slack
   at SS gets BUFx4f buffers (about 16 ps each at SS) at the clock input of its register or
   clock gate, at most 4, while the delayed registers' leaving paths keep 5 ps of setup, hold at
   their inputs and at the gate's enable keeps 10 ps, registers on port paths stay within 30 ps
   of the mean register arrival at SS, and no register gets later than the latest register
   before the first round; a buffer that breaks a bound is taken out again.

The repairs, the routing of the edits and the second round follow as before.

The build
---------

On the flow of commit 400ddd4 (``flow/top/useful_skew.tcl``, ``edge_cells.tcl``, ``skew.mk``)
and cd1b40a (``tools/``), from run V's first ECO (``eco.odb``, whose digest and inputs did not
change), on 15 cores and 47 GB on 2026-12-25: ``make top-final`` with ``TOP_BUILD`` the sign-off
build and the slice views of release 1.0, from 00:15 to 00:29 UTC, then ``make top-picture``.
Each round, as the repair timed it on OpenROAD's extraction (setup at SS, hold at FF; the hold
figures count 5 ps of margin on the input ports and the slices' clock pins):

========== ============================== =============================== ============================
round      before                         after the steps and the repair  routed, the router's
                                                                          extraction
========== ============================== =============================== ============================
1          -55.0 ps (TNS -1,356.7),       -25.3 ps (TNS -37.2), +5.9 ps;  -34.9 ps (TNS -419.2),
           -0.6 ps; 3 slew pins           1 slew pin                      +7.0 ps; 0 violations
2          -26.1 ps (TNS -47.5), +5.5 ps; -8.4 ps (TNS -8.4), +5.5 ps;    -19.7 ps (TNS -224.8),
           1 slew pin                     0 slew pins                     +7.1 ps; 0 violations
========== ============================== =============================== ============================

Round 1 moved six cells to slice edges, among them ``_35903_`` (12.96 to 21.43 um) and
``rebuffer2480`` (232.47 to 226.10 um) on the slew pin's net, and put 127 buffers at the clock
inputs of 98 ends; round 2 moved none and put 18 buffers at 23 ends. The final top holds 145 of
these buffers. Right after round 1's moves, before their nets were routed again, the timer read
-112.1 ps at ``u_config.far_wdata[13]``, whose path runs through a moved cell; the round's repair
ended at -25.3 ps. In round 2 the spare gate's enable went from -26.1 to -8.5 ps with one buffer,
and a second was taken out again, since it left 3.3 ps of hold at the gate's registers, under
the 10 ps margin.

Timing on the sign-off's extraction
-----------------------------------

OpenROAD's extraction of the final DEF (``flow/top/rc_extract.tcl``), timed in scratch sessions
with the sign-off's own Liberty list, SDC procedures and constraints, one mode and corner each (the
same method read run V's register ends within 0.3 ps of its sign-off report; it reads the two
west outputs 98.6 ps lower than the sign-off, which times their budgets from the reference
register's other edge, so they are given as the sign-off would read them):

* setup at SS, func and bist: one register end misses, the enable of
  ``u_egress.u_bk1.u_spare_gate`` from ``bk1_ready``, by 8.9 ps; ``fil_ready`` about +11.6 ps and
  ``lad_ready`` about +43.8 ps;
* hold at FF, func, shift and bist: +5.5 ps, no end missing;
* setup at TT: +105.0 ps;
* no pin over the 320 ps slew limit at SS or TT;
* port registers (694 on ``clk`` port paths) against their mean arrival: 0 over 41.65 ps at SS,
  202 at TT and 239 at FF (worst ``u_fill.u_port.in_ready``, 75.0 ps at FF), as in run Q.

Trial builds
------------

Two builds came before this one, each on the same ``eco.odb``:

* the steps without the cap on the latest register: the same sign-off estimate (-9.3 ps at one
  end), flat setup -92.3 ps at ``fil_ready``, flat hold +7.1 ps, but flat insertion 893.6 ps at
  SS against run V's 875.8 ps, since some buffers went on the latest registers;
* with ``flow/top/output_trim.tcl`` (commits 282d750 and daa7be1): sized in round 1, the round's
  own hold repair padded the outputs again (flat setup -113.9 ps); with that repair kept off the
  two outputs, the setup repair sped their paths up and flat hold at FF fell to -19.2 ps. The trim
  stays in the tree, out of the build.

Flat timing
-----------

``make top-flat`` on run W (from 03:45, beside the sign-off's DRC; see below):

============================ ================== ================== ==================
figure                       release 1.0        run V              run W
============================ ================== ================== ==================
setup SS (func, bist)        -73.9 ps           -83.2 ps           -89.9 ps
setup FF                     +122.6 ps          +117.4 ps          +130.0 ps
hold SS                      +24.2 ps           +24.2 ps           +24.2 ps
hold FF (every mode)         +8.0 ps            +6.9 ps            +7.1 ps
shift setup SS               +4,094.9 ps        +4,154.6 ps        +4,154.4 ps
insertion SS / FF            890.4 / 599.4 ps   875.8 / 595.9 ps   875.6 / 595.5 ps
skew across slices SS / FF   8.4 / 7.2 ps       11.5 / 10.3 ps     11.6 / 10.3 ps
============================ ================== ================== ==================

The worst flat setup end is the output ``fil_ready`` (-89.9 ps; ``lad_ready`` -68.6 ps, the spare
gate's enable -33.7 ps); flat hold at FF is +7.1 ps at ``u_normalizer/compress_price[57]``.
Run W's repairs left ``fil_ready``'s path 6.7 ps slower at SS than run V's, so the release
figure for flat setup is not recovered; ``flow/check_flat.py`` passes with the flat setup and
insertion rows, which carry these figures.

The project's own checks
------------------------

On run W, from 03:45 to 04:10, beside the sign-off's DRC: ``make eqcheck-top`` EQUIVALENT for
the synthesized and the final netlists; the gate-level reset, scan (125,324 flops, all on the 20 chains) and BIST runs pass, BIST taking 40,818 and 40,816 cycles from its start to the ports reopening; ``flow/check_layout.py``: SLVT 0.0% of 73,875
cells, the widest channel 12.000 um; ``flow/check_wells.py``: all 7,078 n-wells reach a tap;
``flow/check_route.py`` passes (0 violations, 0 opens; setup -19.7 ps at SS on the router's
extraction, listed, hold +11.7 and +7.1 ps). ``make handoff`` wrote both levels' views again from run W's final layout and read them back (8 LEF, 6 Liberty views, both netlists linked, 3 + 3 SPEF, 3 SDC).

The sign-off runs
-----------------

The top's full sign-off (``signoff run signoff/fxagg.toml -j 6 --record``, with the sign-off
build, its final DEF and the slice views) started at 00:37 UTC from commit ef8aee2, whose pending
list had lost the slew and record rows and carried run W's setup and port-register figures,
with nothing else running on the machine; its Python grew to 26.8 GB. The checks in the order
they ended::

    PASS  lock, size, structure, design, equiv (6 of 6), rtl (6 of 6), bench (15 of 15, 73 s of
          runs), coverage (3 of 3), gatesim (22 of 22, 1,657 s), mutants (2 of 2, 2,805 s;
          survivors 13, 15, 28, 29), placement, grid, crossings (11 of 11)
    OPEN  lvs          6 of 7 items passed, 5280 s
            fail wells: 5328 n-wells reach no tap (fill every row) ... [open: tool: ...]
    PASS  macros (7 of 7), electrical (19 of 19, 8,680 s), parasitics (3 of 3)
    OPEN  slack        52 of 54 items passed, 8695 s
            fail setup/func/SS: -0.009322 ns (at least 0), bk1_ready to
                 u_egress.u_bk1.u_spare_gate.u_icg/ENA; 1 of 35665 endpoints miss, by 0.009322 ns in all
            fail setup/bist/SS: the same
    PASS  corners (14 of 14), power (4 of 4, 9,027 s)
    OPEN  ir           0 of 2 items passed, 12864 s
            fail drop/VDD: 1.9717 % (at most 1.9), 13.8 mV at u_slice2 (597.672, 336.464)
            fail drop/VSS: 1.977 % (at most 1.9), 13.8 mV at u_slice2 (597.672, 336.08)
    PASS  exceptions (3 of 3)
    OPEN  clocks       20 of 24 items passed, 13582 s
            fail port_skew/func/TT/clk: 0.05483 ns (at most 0.04165), u_fill.u_port.port_data[20]
                 at 0.5356, mean 0.5904; 202 of 691 port registers over (bist the same)
            fail port_skew/func/FF/clk: 0.072397 ns (at most 0.04165), ... 237 of 691 port
                 registers over (bist the same)
    PASS  constrained (26 of 26), sdc (30 of 30)

Hold at FF is +5.47 ps in every mode (``u_normalizer/multiply_price[57]`` into
``compress_price[57]``), and the worst slew at SS 0.272 ns (``rebuffer8979/A``): the slew pin of
run V is gone. The setup miss is the one end that the scratch timing predicted, 0.4 ps worse.

Every failure stands on its row of ``signoff/pending``. The DRC check had drawn 481 of its 874
windows at 04:25 UTC, about three a minute at ``-j 6``, so it would have needed until about
06:40; the session ended before that, and routing, drc, levels, goals and record have no result.
There is no verdict, and ``runs/signoff.csv`` keeps run L's figures for the top; the record row
went back into ``signoff/pending`` after the run had started. Once the DRC was seen not to end in
the session (03:45), the project's own checks, flat timing and ``make handoff`` ran beside it, on
up to four threads.

Not run: ``signoff run --release``, the drop budgets (``make ir-budget``,
``make ir-budget-signoff-solver``), which read the top's power table from a finished run, and a
local CI run on a clean checkout of the landed commit.
