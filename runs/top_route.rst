First routed trial of the top
=============================

The top was taken from its placement (top_place.rst, run 17) through the stock clock tree, the
repair after it and global routing, on the routed slice's views (slice_route.rst), in a build
folder of its own (``make top-final TOP_BUILD=build/fxagg_routed``, 8 threads). Global routing
did not converge and was stopped, so the top has no detailed route, GDS or sign-off yet.

Clock tree
----------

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

Own clock tree (DR9)
--------------------

The plan's tree is now built by ``flow/top/clock_tree.tcl`` before the tree builder runs. The
clock pin at the northwest corner feeds LVT buffers (BUFx16f) every 100 um: a trunk down the
west column and along the channel to an H whose four ends drive the two slices of each column,
and feeders down the west column and along the south margin, along the north margin and down
the east column, and along the channel, to 17 region taps. The tree builder serves only the
taps, the nets behind their clock gates and ``hclk``. ``flow/top/clock_balance.tcl`` then pads
each tap, and the slice trunk, with buffers until the registers are clocked 279.6 ps (the
slice's insertion at SS, from its views) after the slices' clock pins. It ran on the placed top
of this session (``make top-cts TOP_BUILD=<scratch>``, the routed slice's views, 4 threads).

The wires are the limit. M6 and M7 have a width table of 0.032, 0.16, 0.288 um and up, so the
double width of the plan is not a legal width; at the minimum width the placement estimate
gives about 45 ps a 100 um stage (a buffer of 30 ps and 13 ps of wire), and the farthest column
lies 1,040 um of trunk from the pin. Buffers of other sizes, spacings of 70 to 160 um and
inverter pairs all gave 530 to 575 ps to the slice pins. The estimate ignores a rule's width,
so the wider 0.16 um trunk that would halve that delay could not be balanced before routing.

============================================ ================ ========================
Run                                          slice pins (ps)  registers (ps)
============================================ ================ ========================
trunk and feeders before padding             569              145 to 1,047 by tap
balanced, one gate per enable                729              tap means 996 to 1,037,
                                                              single registers 614 to 1,422
balanced, gates cloned into each region      1,547            tap means 1,791 to 1,859
============================================ ================ ========================

With one clock gate per enable (as synthesis gives it) the taps' means met their aim, but a
gate's registers spread over the die and its tree could not follow the tap's: single registers
lay 600 ps apart, and the repair after the tree ended at -648.7 ps setup and -394.7 ps hold at
SS (-176.6 and -225.8 ps at FF) after 13,099 hold buffers. Cloning each gate into the regions of
its registers (32 clones) made the regions even, but the channel's taps then arrived at up to
1,794 ps before padding: their tree buffers found no room in the channel's rows, which the
branch registers and their gates fill, and were legalized far away. Everything else was padded
to them. The DR9 targets (650 ps insertion, 120 ps across slices) are not met; the spread across
slices is under 2 ps. Open: a trunk at 0.16 um with its delay balanced after routing, and room
for the channel's tree in the rows.

Global routing
--------------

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

Not run
-------

Detailed routing, GDS, parasitic extraction, the top's sign-off, flat timing across the
hierarchy, the DR9 clock measurement and the top's static IR on the routed grid.
