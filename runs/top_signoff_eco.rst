Run V: the top repaired on the sign-off's extraction
====================================================

Run U's top (runs/status_crossing.rst) missed hold at FF at sign-off by 1.2 ps, and flat timing
by 3.4 ps at the output ``fil_ready``, where the routed repair had read +2.3 ps. Its setup at SS
was -54.9 ps at 73 ends and three pins broke the slew limit, against -28.8 ps at 6 ends and one
pin in the release build. Run V repairs run U's routed top again; the slice, its views and the
top's placement and routing up to the first ECO are run U's.

The cause
---------

The routed repair timed the top on the router's own extraction. The sign-off extracts with
OpenROAD's extractor, the platform's rules file and the via resistances of the platform's wire
values, and reads the top's long nets slower. ``flow/top/rc_extract.tcl`` runs that extraction on
a DEF of the routed top; on run U's layout its SPEF equals the sign-off's line for line but for
the header (date, and the divider, which the script sets to ``|`` since the names under the kept
normalizer hold ``/``). On that file the router's timing reads setup -55.0 ps at SS where the
sign-off read -54.9 ps, and hold -0.6 ps at FF with 5 ps of margin on the input ports and the
slices' clock pins, where the sign-off read -1.2 ps without.

The build
---------

On the flow of commits 7469107 and ca05ca0 (the hook of 165fe22 writes the same databases byte
for byte), from run U's routed database, on 15 cores and 47 GB, on 2026-12-24:

#. ``make top-signoff-eco`` (from 15:40) first ran the first ECO again (``top-eco``), on the
   router's extraction, with the west outputs (``lad_ready``, ``fil_ready``, the core scan
   outputs) held 6 ps further past their margin against the mean of all registers
   (``TOP_OUTPUT_HOLD_WEST``), which run U's flat timing had missed by 3.4 ps. It ended at setup
   -34.4 ps (TNS -636.4 ps) at SS and hold +7.8 ps at FF on that extraction. Then two rounds,
   each a DEF, OpenROAD's extraction and the repair on it (``tools/hooks/top_signoff_eco.tcl``):
   limits at 300 ps, setup and hold at 5 ps margins, limits and hold again, then the router
   places and routes the edits (the second round ended at 15:59).
#. ``make top-final`` (GDS at 16:04), ``make top-picture``, ``make signoff-top-checks`` and
   ``make top-flat``.

Each round, as the repair timed it on OpenROAD's extraction:

================= ============================ ============================ =============
round             before: setup SS, hold FF    after repair (estimate)      slew pins
================= ============================ ============================ =============
1                 -55.0 ps (TNS -1,356.7),     -25.3 ps (TNS -91.9),        3, then 2
                  -0.6 ps                      +5.9 ps
2                 -31.5 ps (TNS -150.3),       -26.0 ps (TNS -102.0),       2, then 1
                  +5.5 ps                      +5.5 ps
================= ============================ ============================ =============

The hold figures count 5 ps of margin on the input ports and the slices' clock pins. The setup
repair stopped in both rounds where, by its own estimate, 1% of the period would cost 43% of
the top's cell area (RSZ-9933). The router left 0 violations. On its own extraction the routed
top reads setup -38.3 ps (TNS -916.7 ps) at SS, and hold +10.6 ps at SS and +7.1 ps at FF;
``flow/check_route.py`` passes, the setup miss listed as ``fxagg:slack:setup/func/SS``.

The routed top of run V, timed by the router on OpenROAD's extraction of its final DEF, with
the SDC alone (a scratch session, not part of the flow):

* setup at SS: -26.0 ps at the enable of ``u_egress.u_bk1.u_spare_gate``, then
  ``u_config.far_wdata[105]`` -12.7 ps, ``u_fill.far_data[277]`` -11.8 ps, the normalizer's
  clock-gate enable -9.6 ps; 20 of the 40 worst register ends miss.
* hold at FF: +5.6 ps, ``u_normalizer/compress_price[57]``.
* slew: one pin, ``_35903_/A1`` at 0.373 ns at SS, at the end of ``net2472``, 220 um of M7
  across a slice of the south row from a BUFx16f in the middle channel; the net has had the
  trunk's double spacing since run U. A rule of double width did not help: the router writes
  such wires at the least width (DRT-9973), so the second ECO no longer sets it.

Flat timing
-----------

``make top-flat`` on run V, both levels' final netlists, each mode at both corners:

============================ ================== ==================
figure                       run U              run V
============================ ================== ==================
setup SS (func, bist)        -62.4 ps           -83.2 ps
setup FF                     +108.0 ps          +117.4 ps
hold SS                      +24.2 ps           +24.2 ps
hold FF (every mode)         -3.4 ps            +6.9 ps
shift setup SS               +4,156.4 ps        +4,154.6 ps
insertion SS / FF            875.4 / 595.7 ps   875.8 / 595.9 ps
skew across slices SS / FF   11.6 / 10.3 ps     11.5 / 10.3 ps
============================ ================== ==================

The worst flat setup and the worst flat hold are the same port, ``fil_ready``: -83.2 ps at SS
(``lad_ready`` -62.3 ps, the worst register end the spare gate's enable at -51.4 ps) and
+6.9 ps at FF. Flat timing counts the port budgets from the mean arrival of every register, the
slices' included, and with the 5% derate on about 875 ps of divergent clock the port's window
is negative there: the 10.3 ps that its path gained at FF cost it 21 ps at SS. The hold is met,
as the repair asked; the setup miss stays on ``flat_setup_func_slow`` and
``flat_setup_bist_slow``.

``flow/check_flat.py`` passes on run V with the rows for flat setup and insertion. On run U's
flat results, with signoff/pending less its hold rows, it fails::

    flat_hold_func_fast: -3.4 ps (at least 0): missed, and signoff/pending does not list it

and the same for shift and bist.

The project's own checks
------------------------

``make signoff-top-checks`` on run V: eqcheck EQUIVALENT for the synthesized and the final
netlists; the gate-level reset, scan (all 20 chains) and BIST runs pass; SLVT 0.0% of 72,654
cells; the widest channel 12.000 um; all 7,078 n-wells reach a tap.

The sign-off runs
-----------------

The slice's full sign-off (``-j 4 --record``, 14:44 to 18:57) ended::

    SIGNOFF PASS fxagg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +24.0 ps at SS and hold +9.7 ps at FF, DRC 0 markers on the 84 of 420 windows that it
drew (70,303 markers in 12 rules that stock blocks break, not judged), ir 0.299% at 108.62 mW,
clock latency 282.7 ps and skew 32.5 ps, mutants 26 of 30 and 18 of 20 in control logic
(survivors 4, 5 and 16), and its bench runs 74 s in all. It wrote the slice's rows of
runs/signoff.csv.

The top's full sign-off (``-j 4 --record``, from 16:13) ran beside it. It passed lock, size,
structure, design, rtl, equiv, bench (15 of 15, 81 s of runs), coverage, gatesim (22 of 22),
mutants (survivors 13, 15, 28 and 29, as in run U), crossings (11 of 11) and power (4 of 4),
and ended lvs OPEN on the wells tool row (5,328 n-wells, as in run U). The out-of-memory killer
stopped it at 18:37, its Python at 17.5 GB, while the slice's run and a CI run on a clean
checkout of 165fe22 went beside it; it had drawn few of its 874 DRC windows. Its clocks, ir,
DRC, placement, grid, routing, macros, parasitics, sdc, constrained, exceptions, levels, goals
and record did not end, and runs/signoff.csv keeps run L's rows for the top.

A run of the top's slack and electrical checks alone (``--only slack,electrical -j 4``, from
18:50) timed every mode and corner of run V. In its timing reports (func, SS and FF):

* setup at SS: -25.5 ps at 16 of 35,665 ends, -91.7 ps in all, from the input ``bk1_ready`` to
  the enable of ``u_egress.u_bk1.u_spare_gate``; then ``u_config.middle_wdata[9]`` into
  ``u_config.far_wdata[105]`` -12.4 ps, ``u_broadcast.ready`` into the normalizer's clock-gate
  enable -9.5 ps, ``u_slice0`` into a north book-chain gate -7.7 ps;
* hold at FF: +5.5 ps, ``u_normalizer/multiply_price[57]`` into ``compress_price[57]``, no end
  missing, in func and shift alike;
* slew: one pin, ``_35903_/A1``, 0.373 ns at SS, 0.361 ns at TT, 0.355 ns at FF.

The run ended at 20:02 with both checks open, each failure on its row::

    OPEN  electrical   10 of 19 items passed, 4252 s
            fail slew/func/SS: 1 pins over; worst _35903_/A1 0.373 ns (at most 0.32)
    OPEN  slack        52 of 54 items passed, 4256 s
            fail setup/func/SS: -0.025462 ns (at least 0), bk1_ready to u_egress.u_bk1.u_spare_gate.u_icg/ENA; 16 of 35665 endpoints miss, by 0.09168 ns in all
            fail setup/bist/SS: -0.025462 ns (at least 0), ...; 16 of 35665 endpoints miss, by 0.09168 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.025462 hold_slack_ns=0.005523
    SIGNOFF PARTIAL fxagg (not signed off): 0 passed; open: slack, electrical; ...

Every hold item passed, in every mode at every corner.

Against the release build (-28.8 ps at 6 ends, -49.8 ps in all; one slew pin at 0.360 ns) the
worst end is 3.3 ps better and hold is met with 5.5 ps to spare, but ten more ends miss and the
one slew pin is 13 ps further over.

CI (``.ci/run`` on a clean checkout of 165fe22, from 18:11) passed in 3,287 s; its routed top
read setup -38.3 ps (TNS -916.7 ps) and hold +10.6 and +7.1 ps on the router's extraction, as
run V's build.
