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
