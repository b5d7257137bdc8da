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

The plan's tree is built by ``flow/top/clock_tree.tcl`` before the tree builder runs. The clock
pin at the northwest corner feeds LVT buffers (BUFx16f) every 250 um on wide wires: a trunk
down the west column and along the channel to an H whose four ends drive the two slices of
each column, and feeders down the west column, along the north margin, and along the channel
on to the east column, with the south margin's taps hung from the channel's over the south
slices. Each of 17 regions has a tap for its clock gates and one for its ungated registers,
and each clock gate stands at the centre of its registers. The tree builder serves only the
taps, the nets behind the gates and ``hclk``. ``flow/top/clock_balance.tcl`` then pads each
tap, and the slice trunk if needed, until the registers are clocked 279.6 ps (the slice's
insertion at SS, from its views) after the slices' clock pins.

M4 to M7 have width tables with no double width (0.032 then 0.16 um on M6 and M7), so the trunk
takes 0.12 um on M4 and M5 and 0.16 um on M6 and M7, at double spacing. At the minimum width
the placement estimate gave about 45 ps for each 100 um, and no buffer size, spacing or
inverter pair brought the slice pins under 530 ps. The estimate prices a trunk by its layers
whatever its rule's width, so the balance and the repair after the tree set the layers to the
wide wires' values for the clock (resistance scaled by width, capacitance 1.4 times), while
the signals keep the values they were given before.

Runs on one placement of commit 191229a (the routed slice's views, 4 threads, scratch build
folders), with arrivals by estimate at SS:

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
otherwise. In the last run the trunk reaches the slices' pins at 339 ps and the registers'
taps at 616 to 642 ps, so the insertion is within about 10 ps of DR9's 650 ps by estimate, and
the spread across slices is under 2 ps. Single registers still spread by up to 190 ps within
some regions, where one clock gate's registers cover a large area. The repair after that tree
took 4,506 hold buffers (8,155 with the stock tree). Cloning each clock gate into the regions
of its registers evened the tree, but the enables then crossed the die. These figures are
estimates. The measurement that DR9 asks for, on the flat extracted network at both corners,
waits for the routed top.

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

Not run
-------

Detailed routing, GDS, parasitic extraction, the top's sign-off, flat timing across the
hierarchy, the DR9 clock measurement and the top's static IR on the routed grid.
