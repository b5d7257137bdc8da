Slice static drop
=================

The slice's full sign-off failed its static drop check at 1.50% on VDD and 1.54% on VSS,
against the slice's share of 0.5% of the supply. The grid now has M5 straps at 3.6 um over the
spines, where they stood 10.8 um apart, and a strapped grid of its own over each credit macro.
The slice was placed and routed again on the new grid. It routes with no router marker and
meets setup and hold. Its full sign-off at commit 67f8ff5 gives a drop of 0.547% on VDD and
0.543% on VSS, a third of what it was, but still over 0.5%, worst at a credit macro.

Cause
-----

Sign-off feeds each supply net over its 19 M6 pin shapes, so M6 adds no drop inside the slice,
and all of it builds up between M6 and the cells. The report of the full run gave:

::

    fail drop/VDD: 1.4966 % (at most 0.5), 10.5 mV at u_credit.u_bank0.u_ram (30.2, 173.328)
    fail drop/VSS: 1.5437 % (at most 0.5), 10.8 mV at u_credit.u_bank1.u_ram (75.032, 172.944)
    Worstcase IR drop: 1.05e-02 V
    Average IR drop  : 1.39e-03 V

The currents and voltages that the check writes for every segment and pin show two separate
problems.

* Each credit macro (16.72 um wide, 4.8 mW with its 1.2 mW allowance) was crossed by a single
  VDD and a single VSS strap of the spine. All of its 6.8 mA ran through the 28 M4 to M5 vias
  of that strap and through its two vias up to M6, at 3.0 mA each. Along the strap alone the
  drop was about 7.9 mV of the 10.5 mV, and about 2 mV lay in the two M5 to M6 vias. The
  ladder macros, under straps 2.7 um apart, dropped 1.2 mV at 9 mA.
* The spine cells dropped up to 8.4 mV (1.2%), worst at ``clkbuf_leaf_94_clk`` (161.7, 43.5).
  Of its 8.3 mV on VDD, about 3.7 mV lay along the M1 and M2 rails between two straps
  10.8 um apart, 3.0 mV along the M5 strap between two M6 straps, and 1.6 mV in the via stack
  from M2 to M5 and the via to M6. Most spine cells dropped 3 to 7 mV.

So straps over the credit macros alone would have left the spine cells above the limit. The
rail part falls with the square of the M5 pitch, the strap part with the M5 pitch times the
square of the M6 pitch, and the via part with the M5 pitch.

Fix
---

The grid keeps M6 at 10.8 um, since its straps are the slice's power pins. The M5 straps over
the spines run at 3.6 um, so every third one stands where a strap stood before, and the
credit macros have straps of their own at 2.7 um, 1.2 um in from their edges, with vias to M4
and M6. The spine straps stop short of the credit macros. The columns keep their straps. The
routing reserves are unchanged.

Scaling the measured parts to the new pitches gives about 0.4 mV along the rails, 1.0 mV
along the strap and 0.5 mV in the vias at the worst spine cell, so about 1.9 mV (0.28%). A
credit macro now has six straps of each rail and twelve vias to M6, for about 1.7 mV (0.24%).
Both figures are estimates until the check has run on the routed slice.

Spine straps at 2.7 um were tried first. They gave the same M5 pitch as the columns and an
estimated 1.4 mV, but they take a third more M5 tracks than straps at 3.6 um, and their via
stacks block M3 and M4 at every rail. The global route ended with 63 gcell edges over the 15%
reserve, a net of 91 um was routed in 168.7 um, and the routed slice missed setup by 66.3 ps
at SS before its ECO. The ECO stage then stopped on a slew of 407.5 ps at ``_128614_/B2``
against 320 ps. The tree of that run also came out 50 ps later than at 3.6 um (mean insertion
289.0 against 239.2 ps by the tree's estimate), so not all of the loss is the grid's.

What ran
--------

Synthesis (20 s), then ``make slice-place FLOW_THREADS=4`` (floorplan and placement, 2 min
13 s) on the 2.7 um grid, and ``make slice-final FLOW_THREADS=3`` through the ECO (11 min 25 s,
floorplan and placement included, which the thread count made the flow rerun; they came out
the same). The 3.6 um grid then ran ``make slice-final FLOW_THREADS=3`` from the floorplan to
the GDS in 11 min 21 s. Sign-off ran ``--only lock,ir,grid,macros`` on the placed and on the
routed DEF.

Results
-------

================================ ================ ================ ================
Figure                           before (10.8 um) 2.7 um spines    3.6 um spines
================================ ================ ================ ================
Static drop, VDD                 1.4966%          not run          0.547%
Static drop, VSS                 1.5437%          not run          0.543%
Placement, SS setup (ps)         +25.5            +27.3            +30.6
Clock tree, mean insertion (ps)  --               289.0            239.2
Global route, SS setup (ps)      +10.5            -43.5            +3.4
Global route, edges over reserve 20               63               17
Routed, SS setup (ps)            +8.6             -66.3 (no ECO)   +5.8
Routed, FF hold (ps)             +6.7             +6.8 (no ECO)    +8.1
Router markers                   0                0                0
Wire (um)                        1,066,122        --               1,061,992
Vias                             1,255,129        --               1,257,719
Standard cells (um2)             13,718           --               13,774
================================ ================ ================ ================

The drop before is the full sign-off's. The routed slack is the flow's, on its own extraction,
after the ECO. On the routed 3.6 um slice, sign-off's ``grid`` (7 of 7) and ``macros``
(11 of 11) pass. On the placed 2.7 um slice they passed as well.

Not checked
-----------

* The drop check cannot judge a placed slice. It simulates the workload on the layout's
  netlist first and then stops at the extraction, which finds no routed net:

  ::

      OPEN  ir           0 of 1 items passed, 6025 s
              error run: extraction found no routed net

  That run took 100 minutes, nearly all of it the workload simulation.
* The slice's full sign-off on the routed 3.6 um slice (``signoff run signoff/fxagg_slice.toml
  -j 4 --record``, at commit 67f8ff5) judged the drop::

      fail drop/VDD: 0.547 % (at most 0.5), 3.83 mV at u_credit.u_bank0.u_ram (30.2, 173.328)
      fail drop/VSS: 0.54314 % (at most 0.5), 3.8 mV at u_credit.u_bank0.u_ram (30.2, 172.944)

  The estimate of 0.24% at the credit macros was low. The worst point is still on a credit
  macro, under its own straps, so their pitch or width is the next step. The pending row stays
  with the new figure.
* The rest of that sign-off passed: 26 checks, setup +12.6 ps at SS, hold +8.0 ps at FF, the
  gate-level runs (22 of 22), DRC and LVS, 108.3 mW::

      OPEN  ir           0 of 2 items passed, 9260 s
      SIGNOFF OPEN fxagg_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

* The views of the routed slice were written again for the top (insertion 275.7 ps at SS,
  171.1 ps at FF, spread 26 ps).

Credit macros' straps (commit 7f58fa5)
--------------------------------------

The full sign-off at 67f8ff5 wrote the current of every grid segment. Around
``u_credit.u_bank0.u_ram`` the check feeds the macro at the middle of its M4 rails
(x = 30.2 um, the macro's centre line): the largest currents run along each M4 rail from there
to the two nearest credit straps, 1.1 and 1.6 um away, and up their vias to M6 (0.91 and
0.82 mA through the two busiest M5 to M6 vias, against 0.3 to 0.5 mA at the outer straps). The
four credit macros dropped 3.72 to 3.83 mV; the worst cell dropped 2.78 mV (0.40%), so only the
macros missed.

The credit grid's straps are now 0.216 um wide (the next width of M5's width table, at its
0.072 um spacing), six pairs at the 2.7 um pitch, placed so that a VDD strap runs over the
macro's middle and its VSS strap 0.29 um beside it (``flow/slice/pdn.tcl``). The wider strap
halves the strap's resistance and doubles the cuts of each via to M6. The slice was placed and
routed again (``make slice-views FLOW_THREADS=4``, floorplan to views): routed setup +6.9 ps at SS
and hold +7.8 ps at FF on the flow's extraction after the ECO, mean insertion 307.2 ps at SS and
201.2 ps at FF. Its full sign-off was started and then lost: the disk filled during the run, and
the power and gatesim checks failed to compile their simulations. It was not run again on this
layout, since the port buffers below changed the slice.

Port buffers (commit 8a4e015)
-----------------------------

The routed top's repair found the slice's ``idle`` and ``upd_release`` pins at 426 to 435 ps of
slew at every slice copy, against 320 ps, with their nets at the top only 3.7 and 5.6 um long.
The slice's timing view gave those outputs 347 and 345 ps of transition at its smallest load:
their port buffers (``output1747`` and ``output1751``, BUFx3) stood 190 and 177 um from the pins,
and the wire between did the rest. No other output exceeded 173 ps.

``flow/slice/port_buffers.tcl`` now also gives a port a buffer beside its pin when the port's
own buffer stands more than 100 um from the pin. A first trial at 20 um added 349 buffers; its
routed scan enable tree then missed the slew limit at 13 SE pins (worst 333 ps against 320) and
the ECO stage stopped there, as it is written to. At 100 um, 91 buffers were added, and the
slice routed with:

================================ ================
Figure                           8a4e015
================================ ================
Routed, SS setup (ps)            +8.7
Routed, FF hold (ps)             +9.1
Clock insertion SS / FF (ps)     311.8 / 204.7, spread 40.1
Worst output transition in the   80 ps (``bk_data[142]``)
slow view, smallest load
SLVT share, routed               23.7% of 97,291 cells
Standard-cell area (um2)         13,890 with taps
================================ ================

The routed slack is the flow's, on its own extraction, after the ECO. The final netlist is
proved equal to the RTL (``make eqcheck-slice`` on the final database) and passes the reset,
scan shift and BIST gate-level runs (``make gatesim-*-slice`` on ``final.v``).

Full sign-off at 8a4e015
------------------------

``make slice-signoff SLICE_SIGNOFF_FLAGS=--record`` (4 jobs) ran on this layout from a worktree
at 8a4e015, beside the top's sign-off and a CI run. Every check that ended passed, the drop
included, but ``ir`` failed on the pending row that the list still held for the drop::

    FAIL  ir           2 of 3 items passed, 10114 s
            fail pending/*: nothing fails under the pending row fxagg_slice:ir: remove the row

The drop items passed at 0.42% on VDD and 0.44% on VSS (2.97 and 3.10 mV, worst at spine cells;
the credit macros 1.68 mV, down from 3.83 mV), as the solver's logs and voltage tables of that run
give them. The machine then ran out of memory and killed the run before mutants, the timing-constraint
checks (clocks, sdc, constrained, exceptions) and its report had ended. The row was taken out
(6d7465f) and the full sign-off was started again on the same layout, on 8 jobs, from a worktree
at that commit (``signoff run signoff/fxagg_slice.toml -j 8 --record``):

::

    PASS  size, design, placement, structure, bench, grid, coverage, crossings, equiv, lvs,
          rtl, electrical, parasitics, slack, corners, macros, routing, gatesim (22 of 22),
          drc (3 of 3), mutants (2 of 2), in 6,087 s on 8 jobs
    ERROR power        0 of 1 items passed, 5875 s
            error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes
    ERROR ir           0 of 1 items passed, 5875 s

At the time of this record clocks, sdc, constrained and exceptions had not ended; the run is
stopped with the session and leaves no report. The workload's simulation on the final netlist,
which ended in time in the first run, gave no verdict within its 40 minutes here, with eight
jobs sharing the machine. Both configurations now set ``patience = 2``, which doubles every
tool's time-out.


Full sign-off on a rebuilt slice (commit d1b94e9): SIGNOFF PASS
---------------------------------------------------------------

On a new machine with an empty build folder the slice was built again from commit d1b94e9
(``make slice-views FLOW_THREADS=4``, synthesis to views in about seven minutes). Its layout
came out as at 8a4e015, figure for figure: routed setup +8.7 ps at SS and hold +9.1 ps at FF on
the flow's extraction, mean insertion 311.8 ps at SS and 204.7 ps at FF (spread 40.1 and
43.3 ps). The full sign-off then ran beside the top's layout runs and a partial sign-off of the top,
from a worktree at that commit (``signoff run signoff/fxagg_slice.toml -j 6 --record``), in 5,298 s:

::

    PASS  lock, size, placement, structure, grid, design, equiv, crossings, lvs (7 of 7),
          bench (14 of 14), parasitics, electrical (19 of 19), slack (54 of 54), corners,
          routing, gatesim (22 of 22), drc (3 of 3), mutants, power (3 of 3), exceptions,
          constrained, clocks (15 of 15), sdc (29 of 29), ir (2 of 2)
    SIGNOFF PASS fxagg_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
          goals, faults, record

Its figures (``build/signoff/fxagg_slice/report.json``; the recorded ones are in
``runs/signoff.csv``):

* setup +21.9 ps at SS and +212.3 ps at FF, hold +7.5 ps at FF and +14.6 ps at SS, in every
  mode; shift setup +5,493 ps at SS;
* drop 2.97 mV (0.425%) on VDD at ``_106890_`` and 3.10 mV (0.442%) on VSS at
  ``clkbuf_leaf_9__014913_``, both near (40.5, 72.5) um, against 0.5%;
* power 108.2 mW on the workload at TT (macros 69.8 mW, clock 8.1 mW, leakage 1.9 mW);
* clock latency 328.0 ps at SS, skew 43.5 ps, clock-pin slew 47.1 ps, port skew 22.6 ps;
* 0 router violations, 0 DRC violations (69,030 markers of rules that stock blocks break),
  cell area 13,767 um2, 97,291 placed cells, utilisation 65.1% by the command's count (cells,
  taps and macros over the core).

The workload's simulation on the final netlist, which had given no verdict within 40 minutes
in the run at 6d7465f, ended within the doubled time-out (``patience = 2``).

Full sign-off again at b448bfc: SIGNOFF PASS
--------------------------------------------

On a second new machine the slice was built again from commit 016382a, whose slice flow is that
of d1b94e9 (``make slice-views FLOW_THREADS=4``, 6.5 minutes), and came out figure for figure
(routed setup +8.7 ps, hold +9.1 ps, insertion 311.8 and 204.7 ps). Its full sign-off ran from a
worktree at b448bfc (``signoff run signoff/fxagg_slice.toml -j 6 --record``), beside the top's
sign-off, and ended SIGNOFF PASS in 5,132 s with the same 27 checks and the same figures:
setup +21.9 ps at SS, hold +7.5 ps at FF, drop 0.425% and 0.442%, 108.15 mW.

Its DRC ran on 84 of the slice's 420 windows of 10 um, chosen by the command's seed. One of
them reaches into a credit macro (``u_credit.u_bank3``) and a ladder macro, and holds 13 of the
ladder macro's M4 pin rails, 96 nm tall, which drew no M4.W.3 marker; none of the 84 holds the
vias of the credit macros' own straps. The top's DRC finds M4.W.3 broken on those vias inside
the slice copies (runs/top_route.rst).
