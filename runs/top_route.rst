Top clock tree, routing and GDS
===============================

The top is routed to GDS with its own clock tree (DR9), on the slice's routed views with its
new grid (slice_ir.rst), and its detailed route ends with no violation. Flat timing across both
levels misses setup by 125 ps at SS, on the broadcast trunk into the column registers, and hold
by 29 to 35 ps at the book ports' outputs; the clock insertion is 961 ps at SS against 650 ps.
The first trial of this record, on the stock tree, did not route.

The runs took the flow's stages from the placement (``make top-flat TOP_BUILD=<scratch>
FXAGG_SLICE_VIEWS=build/fxagg_slice/views``, 4 threads for placement, 6 for the tree and
routing), each in a scratch build folder, and ``flow/flat_timing.tcl`` read both levels' final
netlists with each slice copy's parasitics, every mode at both corners.

First trial: stock tree
-----------------------

The first trial took run 17's placement (top_place.rst) through the stock clock tree, the
repair after it and global routing, on the slice views before the new grid
(``make top-final TOP_BUILD=build/fxagg_routed``, 8 threads). Global routing did not converge
and was stopped.

Its clock tree
~~~~~~~~~~~~~~

The stock tree builder took the 11,855 sinks of ``clk`` (the top's registers and the eight
slices' clock pins) as one tree::

    [INFO CTS-0901]  Latency 800.5 - 1144.2 ps, skew 343.7 ps, largest slew at a register 37.9 ps, wire 39854 um
    [INFO CTS-0901]  Latency 285.9 - 288.1 ps, skew 2.2 ps   (hclk, 121 sinks)

Added to the slice's own insertion (280 ps at SS), that is far beyond the 650 ps and 120 ps of
DR9. The planned trunk and H-tree from the northwest corner, with the boundary registers on taps
matched to the slice's insertion, is not built yet; the stock tree balances the slices' pins as
plain sinks. After the tree the repair left setup at -366.8 ps (SS) and -76.8 ps (FF), and took
8,155 hold buffers to bring hold to +22.1 ps and +0.9 ps, most of them on paths that the 344 ps of
skew opened.

Its global route
~~~~~~~~~~~~~~~~

The top's global route stopped converging in its extra iterations::

    [INFO GRT-9038] Overflow: 103270 tracks on 87581 gcell edges, 57425 edges short of tracks.

The project's congestion script (``flow/top/congestion.tcl``, the DR12 run) on the placed top
before the tree shows where: every horizontal layer is short in the margins and the middle
channel, and the channel's busiest cut is full::

    M2   2630185   851234  32.36%   6 / 0 / 41169
    M4   2395158   863408  36.05%   5 / 0 / 33692
    M6   1478989   485531  32.83%   4 / 0 / 32325
    channel: busiest cut at x 255.0 um: 654 nets on 654 free tracks of M2, M4 and M6 (100%, 133% of the 75% that routing may fill)

The first DR12 run, on the placement with one broadcast branch register, had the busiest cut at
59%. The middle stage with a copy for each half of the die (top_place.rst, run 7) ran two
272-bit buses side by side through the west half of the channel, and the held branch registers
and their repeaters add the wires to the slice pins there. The broadcast was taken back to two
stages, the trunk feeding the four column copies over one bus.

Own clock tree (DR9)
--------------------

The plan's tree is built by ``flow/top/clock_tree.tcl`` before the tree builder runs. The clock
pin at the northwest corner feeds LVT buffers (BUFx16f) every 100 um at double spacing: a trunk
down the west column and along the channel to an H whose four ends drive the two slices of
each column, and feeders down the west column, along the north margin, and along the channel
on to the east column, with the south margin's taps hung from the channel's over the south
slices. Each of 17 regions has a tap for its clock gates and one for its ungated registers,
and each clock gate stands at the centre of its registers. The tree builder serves only the
taps, the nets behind the gates and ``hclk``. ``flow/top/clock_balance.tcl`` then pads each
tap, and the slice trunk if needed, until the registers are clocked 279.6 ps (the slice's
insertion at SS, from its views) after the slices' clock pins.

M4 to M7 have width tables with no double width (0.032 then 0.16 um on M6 and M7). At the
minimum width the placement estimate gives about 45 ps for each 100 um, and no buffer size,
spacing or inverter pair brought the slice pins under 530 ps. A trunk on a rule of 0.16 um on
M6 and M7, a buffer every 250 um, was tried next: its balance and repair priced the trunk at
the wide wires' values (resistance scaled by width, capacitance 1.4 times), which put the
slices' pins at 338 ps. Routed and extracted, though, a trunk net of that rule came out at
9.9 ohm/um, about the minimum width's resistance, and the pins arrived near 620 ps, so the tree
went back to the minimum width every 100 um, balanced on the estimate that the extraction
agrees with.

Runs up to the tree's repair, on one placement of commit 191229a (the slice views before the
new grid), with arrivals by estimate at SS:

================================================ =========== ================= =========== ========
Tree                                             slice pins  registers         setup SS    hold FF
                                                 (ps)        (ps)              (ps)        (ps)
================================================ =========== ================= =========== ========
stock tree builder (the first trial, run 17)     --          800 to 1,144      -366.8      +0.9
own tree, minimum-width trunk every 100 um       729         614 to 1,422      -648.7      -225.8
own tree, wide trunk, repair priced at minimum   339         613 to 642 mean   -733.7      +1.4
own tree, wide trunk, gates cloned per region    339         614 to 642 mean   -102.9      +4.2
own tree, wide trunk, one gate at its registers  339         616 to 642 mean   -86.1       +3.7
================================================ =========== ================= =========== ========

The register column gives the range of the taps' means, or of single registers where marked
otherwise. Cloning each clock gate into the regions of its registers evened the tree, but the
enables then crossed the die, so each gate stands at the centre of its registers instead. The
wide-trunk figures of the last three rows did not survive extraction (below).

Global routing after the own tree
---------------------------------

With the broadcast in two beats (top_congestion_dr12.rst) the placed top's channel is at 47%
of its free tracks. After the own tree and its repair (the run with the trunk priced at the
minimum width, commit 191229a, 15% reserve on every layer) the global route still stopped::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 139% near (631.6, 222.3) um.
    [ERROR GRT-0232] Routing congestion too high.

All of its 6,860 tracks of overflow are horizontal and in the channel, 5,084 of them between
x = 600 and 700 um, at the second column's branch registers and the slices' broadcast pins.
The router also dropped the wide rule from 17 trunk and feeder nets there. The channel's rows
take the column's 272 branch registers, the H-tree's end and the channel tap's tree; what the
repair after the tree added there is not yet counted.

Routed top
----------

Two runs went from the placement of commit 56012a4 to GDS on the slice views of the new grid:
run A with the wide trunk every 250 um (the flow at 8bffc8d), and run
B with the minimum-width trunk every 100 um (99f4694). Neither repairs at global route, whose
parasitics would have priced the trunk differently from the tree's repair; in run A's first
attempt the repair there added 16,494 hold buffers and reached its limit. Both detailed routes
end with no violation.

============================================ ================ ================
Figure                                       run A            run B
============================================ ================ ================
tree: slices' pins, taps' means (estimate)   338, 607 to 634  586, 861 to 893
setup / hold SS after the tree's repair      -10.6 / +27.5    -66.6 / +22.4
hold FF after the tree's repair              +15.0            +3.0
hold buffers of that repair                  5,093            12,417
global route over the 15% reserve            393 edges        522 edges
detailed route                               0 violations     0 violations
wire, vias                                   --               1,532,412 um, 1,011,472
============================================ ================ ================

Flat timing of the final netlists (``make top-flat``), worst slack in ps and the clock's
insertion at the registers, each mode at each corner in a session of its own:

====================== =============== =============== =============== ===============
Run, corner            func setup      func hold       insertion       across slices
====================== =============== =============== =============== ===============
A, SS                  -233.6          -173.0          937.0           40.4
A, FF                  -9.1            -212.1          658.7           33.1
B, SS                  -125.1          -28.6           960.8           13.6
B, FF                  +137.0          -34.9           598.0           12.0
====================== =============== =============== =============== ===============

The shift and BIST modes give the same hold and BIST the same setup; shift's setup is over 4 ns
at both corners. In run B the slices' registers are clocked at 871 to 885 ps on average at SS
and the top's at 856 ps, so the boundary is within about 30 ps, and the worst setup paths run
from the broadcast trunk into the column registers (``u_broadcast.branch_high[460]``, -125.1 ps
at SS), which the channel's routed wires made longer than the placement estimate had. The hold
misses are the book ports' outputs (``bk0_data[15]``, -28.5 ps at SS), whose registers are
clocked late against the ports' budgets. Both want a repair on the routed database, which the
top's flow does not have yet; the slice's ECO stage (``flow/slice/report_routed.tcl`` and its
hook) is the model.

Sign-off checks of run B
------------------------

``signoff run signoff/fxagg.toml -j 3 --only lock,size,structure,crossings,placement,macros,
grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on run B's
layout, with the slice's routed views, was a run of those checks alone and no sign-off. By the
time of this record it gave::

    PASS  size         2 of 2 items passed, 104 s
    PASS  placement    4 of 4 items passed, 297 s
    PASS  grid         7 of 7 items passed, 2559 s
    PASS  corners      14 of 14 items passed, 4424 s
    PASS  macros       7 of 7 items passed, 4426 s
    ERROR structure    0 of 1 items passed, 99 s
            error run: yosys exited with 1: .../final.v:146111: ERROR: Cannot add cell `\clk_column_0_1' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 4407 s
            fail SS: 659 of 74879 loaded nets have no or partial parasitics (unrouted or open?): clk_column_0_1, ...
    FAIL  electrical   9 of 19 items passed, 4408 s
            fail slew/func/SS: 28 pins over; worst _52302_/B1 0.5781 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hwdata[9]
    FAIL  slack        32 of 54 items passed, 4417 s
            fail setup/func/SS: -0.2188 ns, u_broadcast.trunk_data[52]$_DFF_P_/QN to u_broadcast.branch_high[460]$_DFF_P_/D; 598 of 35801 endpoints miss
            fail hold/func/SS: -0.13799 ns, u_slice0/bk_data[91] to u_north_chain.g_node[0].u_offer.spare_data[88]$_DFF_P_/D; 1115 of 35792 endpoints miss
            fail output_hold/func/FF: -0.009978 ns, u_egress.u_bk0.out_data[183]$_DFF_P_/QN to bk0_data[183]; 447 of 486 endpoints miss

The clock tree's buffers and their output nets shared names, which a netlist does not allow:
the structure and crossings checks could not read it, and the tree's 659 nets went without
parasitics in sign-off's own timing, which times the slice by its Liberty views. The flow now
names each net apart from its buffer (commit after 99f4694); the top has not been routed again
since. The sign-off's slack is therefore worse than the flat timing's (setup -218.8 ps against
-125.1 ps at SS, hold -138.0 ps at the book chain's offer registers against -28.6 ps), and is
to be read again on a routed top with the names fixed. ``crossings``, ``routing``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` had not ended.

Repair on the routed database
-----------------------------

The top's flow now ends with an ECO stage (``make top-eco``): the routed top is extracted and
timed at both corners with the port budgets counted from the built tree
(``flow/top/report_routed.tcl``), and where setup or hold is within its margin or a limit is
broken, the router's repair on extracted parasitics runs and keeps only the rounds that pay
(``tools/hooks/top_eco.tcl``). Five runs from synthesis to GDS followed, each in a scratch build
folder (``make top-final TOP_BUILD=<scratch>``, 4 threads to placement, 6 after), after the clock
nets were named apart from their buffers (aad87ac):

====== ===================================================== =========================
Run    What changed                                          slice
====== ===================================================== =========================
C      the ECO stage, on run A/B's flow                      67f8ff5 layout
D      the slice's credit straps                             7f58fa5
E      port buffers for ``scan_en`` and ``test_mode``;       7f58fa5
       ECO hold margin 3 ps
F      price of area for setup 20 from the tree on;          7f58fa5
       hold repair after the tree up to 30% buffers
G      the slice's far port buffers (commit c9ea680)         8a4e015
====== ===================================================== =========================

================================= ============ ============= ============= ============ ============
Figure                            C            D             E             F            G
================================= ============ ============= ============= ============ ============
tree's repair: setup SS (ps)      -103.6       -84.3         -84.4         -78.7        -53.6
tree's repair: hold SS / FF (ps)  +16.4 / +3.3 -61.8 / -56.7 -61.8 / -56.7 +23.3 / +6.3 +22.8 / +1.8
hold buffers of the tree's repair 11,205       13,378        13,383        16,663       15,894
routed: setup SS (ps)             -108.0       -116.9        -118.1        -159.0       -103.0
routed: setup TNS SS (ps)         -15,892      -13,033       -13,841       -15,832      -2,307
routed: hold SS / FF (ps)         +5.3 / -5.1  -55.0 / -56.6 -51.2 / -55.8 +5.8 / +5.6  -13.2 / -0.5
after the ECO: setup SS (ps)      -108.0       -113.3        -188.4        not ended    -103.6
after the ECO: setup TNS SS (ps)  -15,892      -11,154       -14,675       not ended    -2,373
after the ECO: hold SS / FF (ps)  +5.3 / +4.6  +10.2 / +0.6  +10.5 / +3.1  not ended    +3.3 / +2.9
pins past a limit after the ECO   20           37            32            35 before    2
================================= ============ ============= ============= ============ ============

Run F's ECO stopped when the disk filled. The repair's rounds fixed most limits and hold, but a
round that fixed the limits lost 40 to 120 ps of setup once routed and was undone, so in run G
two pins (one net, ``rebuffer956``) stay over the slew limit. Detailed routing ended with no
violation in every run that finished.

What the routed paths show (run C, read with the flow's extraction):

* The worst setup path, ``u_broadcast.trunk_data[117]`` to ``u_broadcast.branch_high[525]``
  (-108.0 ps), runs from the trunk register at the channel's west end to the fourth column's
  branch register through seven buffers of about 650 ps. Its clock paths part after
  ``clk_feed_channel_0_5``: the launch goes through 27 padding buffers to the first channel tap
  and the capture on through three more feeder stages and 9 padding buffers, and the 5% on-chip
  variation on these two branches of about 660 and 560 ps costs about 60 ps, of which the
  reconvergence credit returns 29.8 ps.
* The second kind, ``u_slice4/bk_valid`` into the clock gate of the south chain's first offer
  buffer (-96.6 ps), leaves the slice 572 ps after its clock pin and meets a gate that is clocked
  at its tap, about 140 ps before the registers behind it.
* The repair of run C on the routed parasitics, tried outside the flow, sized 15 cells and
  stopped at a 13% miss as out of reach, at its default price of area (RSZ-9933); at a price of
  20 it added 2,158 buffers and left 12 ends missing (TNS -306 ps) but the same worst end. That
  price is in the flow from run F on.
* The routed registers' taps sat within 850 to 917 ps at SS (slice pins 589 ps): the balance
  holds on the extraction to about 35 ps between taps.

Flat timing of run G
--------------------

``make top-flat TOP_BUILD=<run G>`` on both levels' final netlists with each slice copy's SPEF:

====== ========== ========== ========== ========== =============== ===============
Mode   setup SS   hold SS    setup FF   hold FF    insertion SS/FF across slices
====== ========== ========== ========== ========== =============== ===============
func   -103.6     -13.5      +125.2     -40.7      971.7 / 631.0   5.3 / 4.3
shift  +4,215.1   -13.5      +4,943.4   -40.7      same            same
bist   -103.6     -13.5      +125.2     -40.7      same            same
====== ========== ========== ========== ========== =============== ===============

All figures in ps. The flat hold misses are all output ports (``fil_ready`` -40.7 ps,
``bk0_data[219]``, ``bk1_valid``, ``bk1_data[0]``, ``bk0_valid``, ``lad_ready``, ``bk0_data[0]``,
``bk1_data[177]`` at FF): the flat session counts the port budgets from the mean arrival of all
registers, the slices' included, which is later than the top's own registers' mean that the
flow times against. The final netlists of run G are proved equal to the RTL at both levels
(``make eqcheck-top`` and ``eqcheck-slice`` on the final databases), and pass the four-state
reset, the scan shift through all 20 chains (125,314 flops) and the BIST run at gate level.
SLVT is 0% of the top's 73,990 cells, and the widest channel 12.0 um. The picture of the routed
top (``doc/images/top_route.png``) is run G's.

Full sign-off of run G
----------------------

``signoff run signoff/fxagg.toml -j 6 --record`` ran on run G's layout from a worktree frozen at
commit 4dcf2e1, with the slice's layout, views and GDS of 8a4e015, beside the slice's own full
sign-off and a CI run. After about 8,960 s the machine ran out of memory and killed it, with the
slice's sign-off and the CI run; it wrote no report.json and recorded no figures. The checks that
had ended by then:

::

    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  rtl          6 of 6 items passed, 257 s
    PASS  bench        15 of 15 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  gatesim      22 of 22 items passed, 1189 s
    PASS  mutants      2 of 2 items passed, 2306 s
    FAIL  lvs          6 of 7 items passed, 3683 s
            fail wells: 5200 n-wells reach no tap (fill every row): 866.082,332.19 um, 649.458,332.19 um, 762.591,332.19 um, 545.967,332.19 um, 814.296,429.93 um and 5195 more
    FAIL  crossings    2 of 6 items passed, 3763 s
            fail unlisted/func: 140 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice7.scan_in[1] (clk), u_bridge.req (hclk) to u_config.u_req_sync.meta (clk), ...
    PASS  grid         7 of 7 items passed, 4816 s
    PASS  macros       7 of 7 items passed, 5516 s
    PASS  placement    4 of 4 items passed, 6279 s
    PASS  parasitics   3 of 3 items passed, 7704 s
    FAIL  electrical   10 of 19 items passed, 7705 s
            fail slew/func/SS: 24 pins over; worst rebuffer8053/A 0.4559 ns (at most 0.32), rebuffer956/A 0.4321 ns (at most 0.32)
            (the same in shift and bist; 16 pins at TT and FF, worst rebuffer956/A 0.4085 and 0.3976 ns)
    FAIL  slack        48 of 54 items passed, 7711 s
            fail setup/func/SS: -0.13314 ns (at least 0), cfg_rdata[101]$_DFF_P_/QN to u_config.row_rdata[5]$_DFF_P_/D; 96 of 35645 endpoints miss, by 3.004 ns in all
            fail hold/func/FF: -0.016561 ns (at least 0), bk0_ready to u_egress.u_bk0.in_ready$_DFF_P_/D; 56 of 35636 endpoints miss, by 0.2172 ns in all
            fail hold/shift/TT: -0.047118 ns (at least 0), scan_in[8] to u_slice4/scan_in[0]; 2 of 35657 endpoints miss
            fail hold/shift/FF: -0.076191 ns (at least 0), scan_in[8] to u_slice4/scan_in[0]; 59 of 35657 endpoints miss, by 0.3613 ns in all
            (bist as func)
    PASS  corners      14 of 14 items passed, 7711 s
    FAIL  power        3 of 4 items passed, 8961 s
            fail period/hclk: the workload test=workload runs hclk at 1 ns, and the mode func signs it off at 2 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 8961 s
            error run: the workload's power is not known (period/hclk: ...)

Not ended: routing, drc, clocks, sdc, constrained, exceptions and levels. What followed from it:

* Crossings: the bridge's request and acknowledge, the fields they qualify and the scan inputs
  had no ``[[crossing]]`` entry; they now have the entries that the specification's section
  Crossings gives (e04971c). A run of the check alone on the same layout then found the reset's
  test-mode multiplexer ahead of ``u_reset.middle``, which synthesis merged into an OA222 gate,
  as a path from ``rst_n`` in func and bist, and the shift-only entry for that bypass matched
  nothing, since shift is not searched; the bypass is listed in every mode since. The check alone
  (``--only crossings``) at e888a38 passes 10 of 10 items.
* Power: the workload run sets up its credit entries with hclk at 1 ns, faster than the 2 ns
  that func signs off. The bench takes ``+spec_hclk`` now, which keeps hclk at 2 ns throughout,
  and ``[power]`` passes it (f8da973); the workload passes so at the same update interval (131).
  Power and the drop have not run again.
* The slack misses are the same kinds that the flow's extraction shows: a configuration read of
  a far slice's ``cfg_rdata`` register into ``u_config.row_rdata`` (-133.1 ps), hold at the book
  ports' ready inputs (-16.6 ps at FF), and the scan inputs into the slices' chains in shift
  (-76.2 ps at FF). The slew misses are on the top's repeater nets (worst ``rebuffer8053`` and
  ``rebuffer956``); the flow's own extraction saw 2 of the 24 pins (``rebuffer956``'s net),
  whose repair the ECO undid for setup.
* Wells: the five n-wells that the check names lie inside slice outlines (slice rows, in the
  slices' own coordinates on the 0.27 um row grid), where the slice's own sign-off passes its
  wells item; the other 5,195 were not listed, so whether the check looks for taps inside a
  block's GDS is not settled here.

Not run
-------

A full sign-off of the top that ends (the one above was killed), and so the top's power and
static drop on the routed grid, DRC of the merged GDS, and the clocks, sdc, constrained,
exceptions and levels checks.

The clock balanced on the routed top (runs H to L)
--------------------------------------------------

A new machine started from an empty build folder. The slice was built again from commit d1b94e9
(``make slice-views FLOW_THREADS=4``) and came out as at 8a4e015, figure for figure (routed
setup +8.7 ps at SS, hold +9.1 ps at FF, insertion 311.8 and 204.7 ps). Five runs of the top
followed, each from synthesis to GDS on that slice (``make top-final
FXAGG_SLICE_VIEWS=build/fxagg_slice/views``, 4 threads to placement, 6 after); up to the stage
that a run changed, each came out as the run before it, figure for figure. Runs H to K were
trials on the way to run L, whose scripts are committed at 016382a; a trial's own commit is not
kept, so the table names none.

On a second new machine, the slice built again from 016382a (``make slice-views
FLOW_THREADS=4``) came out as at 8a4e015 once more, and run L built again from 016382a on it
(``make top-final TOP_BUILD=build/fxagg_L``, the same thread counts, 7.4 minutes) came out
figure for figure: after the ECO setup -40.1 ps (TNS -526.2 ps) at SS, hold +27.3 ps at SS and
+3.6 ps at FF; its flat timing gave again 626.3 ps of insertion and 11.6 ps of skew across
slices at FF, and hold -49.8 ps at the output ports at FF. On that build ``make eqcheck-top``
proved the final database equal to the RTL again, the gate-level reset, scan (all 20 chains)
and BIST runs passed, SLVT stood at 0% of 79,027 cells, the widest channel at 12.0 um, and
``flow/check_wells.py`` found all 7,078 n-wells of the top's GDS and all 686 of the slice's
reaching a tap.

====== ============================================================== =========
Run    What changed                                                   commit
====== ============================================================== =========
H      the scan ports' paths false for setup only in the functional   (trial)
       modes, so that their hold is repaired; inputs' hold repaired
       20 ps earlier than the SDC
I      the clock balanced again on the routed, extracted top; limits  (trial)
       repaired again after the tree's hold repair
J      the scan enable's and test mode's drivers sized up with the    (trial)
       case lifted, then kept by dont_touch
K      the routed repair holds slews to 200 ps                        (trial)
L      the routed repair's hold margin 8 ps, from 3                   016382a
====== ============================================================== =========

================================= ============= ============= ============= ============= =============
Figure                            H             I             J             K             L
================================= ============= ============= ============= ============= =============
tree's repair: setup SS (ps)      -52.3         -52.3         -52.3         -52.3         -52.3
tree's repair: hold SS / FF (ps)  +12.0 / -57.7 +12.0 / -57.7 +12.0 / -57.7 +12.0 / -57.7 +12.0 / -57.7
routed: setup SS (ps)             -81.2         -59.2         -59.2         -59.2         -59.2
routed: hold SS / FF (ps)         -9.1 / -49.5  -17.8 / -50.5 -17.8 / -50.5 -17.8 / -50.5 -17.8 / -50.5
taps' register means (ps)         846 to 905    849 to 866    849 to 866    849 to 866    849 to 866
after the ECO: setup SS (ps)      -64.7         -44.1         -38.1         -40.3         -40.1
after the ECO: setup TNS SS (ps)  -485.8        -642.8        -848.1        -541.4        -526.2
after the ECO: hold SS / FF (ps)  +2.4 / +4.3   +17.0 / +1.7  +31.5 / +0.2  +30.8 / -1.5  +27.3 / +3.6
pins past the flow's slew limit   1             3             0             18 (200 ps)   18 (200 ps)
================================= ============= ============= ============= ============= =============

Figures are the flow's, on its own extraction, with the inputs' hold taken 20 ps early (so a
port's hold figure is 20 ps worse than the SDC's). The taps' means are the late arrivals of
each tap's registers at SS with the slices' pins at 545.8 ps and the target at 857.6 ps (the
pins plus the slice's 311.8 ps), read on the routed top before (H) and after the routed
balance.

What the runs showed:

* Run H's worst setup paths after the ECO ran from ``bk1_ready`` into the book egress's clock
  gates and ``in_ready`` registers (-64.7 ps). ``in_ready`` sat on the east tap, clocked at
  739 ps early-derated against the 875 ps of the ports' reference register: the tree's balance
  had read the taps at 876 to 920 ps on placement parasitics, but the trunk, routed on its
  double-width rule, is faster than they price it and unevenly so, and the routed taps' register
  means spread from 846 to 905 ps.
* ``flow/top/clock_rebalance.tcl`` now reads each tap's registers on the extracted top and adds
  padding buffers at its input where they are early, or takes the tree's padding off where
  they are late (18.2 ps a buffer on the routed top); 33 buffers moved, and the taps came to
  849 to 866 ps against the target of 857.6 ps.
* A repair of every limit with the case on ``scan_en`` and ``test_mode`` lifted, tried in the
  ECO, rebuilt functional nets as well and left setup at -353.4 ps; it was dropped. Only the
  drivers of those two nets' trees are now sized (``flow/top/case_limits.tcl``, 29 sizings in
  7 rounds), and the trees are kept by dont_touch: run I's repair had brought 83 pins past the
  limits and left the enable's nets at up to 498 ps with the case lifted.
* Sign-off timing of run J (``signoff run signoff/fxagg.toml --only slack,electrical,clocks``,
  stopped before its clocks check ended): setup -57.7 ps at SS (``u_config.middle_addr[1]`` to
  ``u_config.far_addr[1]``, 90 ends, TNS -1.349 ns), hold -4.7 ps at FF at one end
  (``u_north_chain.g_node[0].u_offer.in_ready`` into ``u_slice0/bk_ready``), the shift mode's
  hold the same (the scan inputs' -76.2 ps of run G is gone), and 17 pins over the 320 ps slew
  limit at SS, the worst ``_48905_/A`` at 400 ps, which the flow's extraction read at 218 ps:
  both extractions give that net 2.94 kohm, sign-off 11% more capacitance, and sign-off's slews
  on such long nets came out up to 1.8 times the flow's. Run K's slew limit of 200 ps for the
  routed repair left 18 pins over it, the same nets among them, which the repair did not mend.
* The worst setup path of run J launches from the south_1 tap (868 ps late) and is captured on
  the north_0 tap (738 ps early): the two branches part at the clock root, so the 5% early and
  late derates on about 850 ps of clock cost about 85 ps with 5.6 ps of credit, and the data
  crosses the die through five buffers.

Own checks of run L
~~~~~~~~~~~~~~~~~~~

On run L's final databases and netlists, with the slice of d1b94e9: flat timing (``make
top-flat TOP_BUILD=build/fxagg_L``) gives setup -60.8 ps at SS and hold +5.5 ps at SS in func
and bist, shift setup +4,071.7 ps; hold at FF misses only at four output ports (``fil_ready``
-49.8 ps, ``lad_ready``, ``bk1_data[0]``, ``bk0_data[219]``), whose budgets the flat session
counts from the mean arrival of all registers, the slices' included. The flat clock network's
insertion is 948.7 ps at SS and 626.3 ps at FF, the skew across slices 12.8 and 11.6 ps.
``make eqcheck-top`` on the final database proves it equal to the RTL; the four-state reset,
the shift through all 20 chains (125,314 flops) and the BIST run pass at gate level; SLVT is
0% of 79,027 cells and the widest channel 12.0 um. The slice's final database of d1b94e9
passes ``make eqcheck-slice``, its gate-level reset, scan (13,613 flops) and BIST runs, and
holds 23.7% SLVT of 97,291 cells.

The wells item at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off fails its wells item with 5,200 n-wells that reach no tap, in run G and in
run L alike, naming the same five places (866.082,332.19 um and on). They lie inside the north
row's slices, 96.39 and 194.13 um above a slice's origin: the first two in n-well strips from
19.9 to 85.4 um and from 123.4 to 188.8 um of the slice, the last in a strip across the whole
slice. The top's GDS holds the slice cell with its 4,218 tap cells, and the slice's own
sign-off passes wells on that GDS file (0 of 686 n-wells); the top's lvs check notes that it
traced the slice to its pins and did not check it inside. The item thus counts the slice's
n-wells but not its taps, and its row in ``signoff/pending`` starts with ``tool:``.

``flow/check_wells.py`` stands in: it merges the n-well layer over the whole hierarchy and
requires each well to touch the n-well of a tap cell at any depth. On run L's GDS all 7,078
n-wells reach one of 44,695 tap cells; on the slice's GDS all 686 reach one of 4,218. On a copy
of the slice's GDS with the 2,109 tap cells of its west half removed it fails: 329 of 695
n-wells reach no tap.

Full sign-off of run L
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fxagg.toml -j 4 --record -D top=build/fxagg_L -D
layout=build/fxagg_L/final.def -D slice_views=build/fxagg_slice/views`` (signoff 1.6d) ran on run
L's layout, built again from 016382a on a new machine, from a worktree at commit b448bfc, whose
configuration includes the bump array as the drop check's sources. The slice's own sign-off of
the same GDS ran beside it from the same worktree and passed (runs/slice_ir.rst). An earlier
full sign-off of the same layout, from a configuration without the bumps, had given the same
figures but for the drop (14%, fed from the die's edges). The checks in the order they ended,
in 12,210 s:

::

    PASS  lock, size, structure, design, rtl, bench (15 of 15), equiv, coverage, placement,
          gatesim (22 of 22)                                                   by 1,370 s
    OPEN  lvs          6 of 7 items passed, 1880 s
            fail wells: 5200 n-wells reach no tap (fill every row): 866.082,332.19 um, ...
    PASS  mutants, crossings, power (4 of 4, each slice at the 108.2 mW of its own run), grid,
          parasitics
    OPEN  electrical   10 of 19 items passed, 5013 s
            fail slew/func/SS: 12 pins over; worst _48905_/A 0.3832 ns (at most 0.32)
    OPEN  slack        49 of 54 items passed, 5017 s
            fail setup/func/SS: -0.075448 ns, u_config.middle_addr[1] to u_config.far_addr[31];
                 42 of 35645 endpoints miss, by 0.6628 ns in all (bist the same)
            fail hold/func/FF: -0.015123 ns, u_config.far_addr[7] to u_slice0/cfg_addr[7];
                 6 of 35656 endpoints miss, by 0.02903 ns in all (shift and bist the same)
    PASS  corners, macros, exceptions
    OPEN  clocks       18 of 24 items passed, 6768 s
            fail port_skew/func/SS/clk: 0.10365 ns (at most 0.04165),
                 u_fill.u_port.port_data[20] at 0.7093, mean 0.813; 233 of 691 port registers over
            (TT 233, FF 334 of 691; bist the same)
    PASS  constrained, sdc
    OPEN  ir           0 of 2 items passed, 7079 s
            fail drop/VDD: 5.104 % (at most 1.9), 35.7 mV at u_slice6 (597.672, 123.136)
            fail drop/VSS: 5.381 % (at most 1.9), 37.7 mV at u_slice2 (597.672, 336.08)
            note: static, with ideal supplies: VDD at the 860 points of power.sources; VSS at the 850
    PASS  routing      5 of 5 items passed, 7893 s
    OPEN  drc          3 of 5 items passed, 12210 s
            fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (126.72, 405.30)
            fail rule/M4.W.3: 2252 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (457.63, 419.11)
            note: the deck ran on 874 of the die's 4370 windows; --seed draws others
    PASS  levels, goals
    SIGNOFF OPEN fxagg (not signed off): 23 passed; open: ir, drc, lvs, slack, clocks,
          electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item stands on a row of ``signoff/pending``, so the verdict is OPEN, not PASS.
The figures of timing, slew, port skew and wells equal those of the earlier run to the last
digit. What the failures show:

* Slack: setup misses at 42 ends by 75.4 ps at worst; hold at FF misses at 6 ends, into slice
  pins, by 15.1 ps at worst, in every mode. The flow's extraction read setup at -40.1 ps and
  hold as met.
* Electrical: the slews that sign-off reads on long repeated nets, 1.8 times the flow's, as
  above; 12 pins.
* Clocks: the check holds each register on a port path to 5% of the period (41.65 ps) from the
  mean arrival. The routed balance evens each tap's mean, but within a tap the registers spread
  over their leaf trees and the clock gates' branches, and 233 of the 691 port registers lie
  further off (``u_fill.u_port.port_data[20]`` at 709.3 ps against 813.0 ps). The flow has no
  step that aims the port registers at the mean.
* Ir: the worst points are at the middle of a slice, x 597.672 um. The check's current table
  (``ir/VDD.current.csv``) shows each slice's current entering the middle of each of its M6
  supply pins, up to 10 mA into one node of a 208 um strap, and leaving through the nearest
  M6-to-M7 vias. The project's grid script (``flow/top/grid_drop.tcl``) run in OpenROAD's
  solver on the database that the check built, with the check's resistances and the same loads
  and bumps, read 5.171% and 5.423% (36.2 and 38.0 mV), within 0.07 points of the check; run in
  the router's solver on the same DEF with the same resistances it read 1.149% and 1.167% (8.05
  and 8.17 mV). With the slices' loads set to zero the top's own cells read 10.90 mV in
  OpenROAD's solver and 4.21 mV in the router's. The four-fold gap that the earlier record
  could not place thus lies in the solvers, not in the grid, the loads or the resistances;
  ``make ir-budget-signoff-solver`` now states the budget in the sign-off's solver as well
  (runs/peak_power.rst).
* Lvs: the wells item, tried again with signoff 1.6d: the same 5,200 n-wells, as above; its
  row in ``signoff/pending`` starts with ``tool:``.
* Drc: every one of the 2,294 markers lies inside the outline of a credit memory
  (``fakeram7_128x64``) in a slice copy, 841 in the north row and 1,453 in the south, none in the
  top's own wiring (the earlier record placed them there without tracing them; that was wrong).
  The first M4.W.3 marker sits on a ``via4_5_216_96_2_1_250_58`` of the slice's GDS, the via
  that joins the credit memory's own M5 straps (0.216 um wide) to the memory's M4 supply rails:
  its M4 is 0.216 by 0.096 um, and the kit's LEF draws those rails 0.096 um tall, four times the
  minimum, which M4.W.3 forbids; the slice holds 1,232 of these vias and 112 of
  ``VIA45_1_3_58_58``, also 0.096 um tall. The M4.S.2 markers lie at the memory's west edge,
  where signal wires end 24 nm from such a via. The ladder memories' vias
  (``VIA45_1_2_58_58``, 0.024 um of M4) draw none. The slice's own sign-off passes its DRC on 84
  sampled windows of its 420, none of which holds those vias; in the one window that reaches
  into a credit memory, the black boxes' 96 nm pin rails drew no marker. A trial build of the
  slice with ``add_pdn_connect ... -fixed_vias {VIA45}`` for the credit grid drew 1,345
  ``VIA45_1_3_58_58`` with the same 96 nm M4, and its routing came out different enough that the
  routed scan enable missed the slew limit at one clock gate (330.9 ps against 320), so the
  trial was dropped. The markers need vias whose M4 is an odd multiple of 24 nm across, or
  memory rails that are; no such change is made yet.
* Levels passed: the slice's own sign-off of the same GDS passed. The 18 figures of the run are
  in ``runs/signoff.csv``.
