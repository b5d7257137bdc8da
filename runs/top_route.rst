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
