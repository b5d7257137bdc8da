Top placed on the slice abstract
================================

The top was synthesized with the slice as a black box from its slow timing view, floorplanned
around the eight slices of the abstract (208.656 x 199.8 um) and placed, at the slow corner with
5% OCV, 25 ps of setup uncertainty and ideal clocks. Its own logic is small (about 36,000 cells,
12,000 of them registers), but it lies in narrow strips: the west column of 56 um, the margins
of 18 and 24 um, the east column of 22 um and the middle channel of 12 um, around 334,000 um2
of slices. The target is a setup slack no worse than about -42 ps. Run 26 (commit a6a4456) meets
it with +36.6 ps and no failing endpoint.

What ran
--------

``make top-place`` on 4 threads, in a build folder of its own, with the views of the placed
slice (slice_place.rst). The timing of each run was read with the committed SDC and the top's
placement estimate (``flow/top/wire_rc.tcl``) and grouped by the units at both ends of each
failing path. Runs 1 to 4 are the first session's. Runs 22 to 26 read the same slice abstract as
run 21 (``build/fxagg_slice``, the slice as first placed).

=== ============================================================================ ========= ==========
run change                                                                        WNS (ps)  TNS (ns)
=== ============================================================================ ========= ==========
1   first placement, no setup repair                                              -1,668.2  -143.2
2   a fill and configuration register per slice, setup repair after placement    -319.9    -38.2
3   slice outputs registered, read sources a cycle ahead                          -1,412.1  -502.7
4   as 3, west-column registers held in the west column (not kept)                -1,480.9  -433.6
5   normalizer multiplier in carry-save stages, a branch register per column, a   -920.1    -258.7
    reset copy per unit, registered empty flags, registers facing slice pins
    held beside them, scan chains stitched
6   the query for such registers follows a few gates; middle channel open         -1,333.7  -364.4
7   three-stage broadcast, configuration and fill buses; estimates on M4 and M7   -305.1    -38.8
8   registers facing the ladder, fill and book ports held too; broadcast ready    -435.2    -49.8
    from a register (synthesis without its margin: the netlist was built for area)
9   synthesis with a setup uncertainty of 75 ps                                   -307.6    -34.6
10  one rate copy in the normalizer, registered row-stage flag                    -458.8    -43.2
11  empty and quiet flags kept in step with the bus stages; bus stages held at    -505.4    -54.7
    the centre of their loads
12  one free site kept after each held cell; bus stages moved halfway to their    -347.0    -30.8
    sources after global placement (122 of 547 found)
13  held cells fixed through detailed placement                                   -410.8    -40.3
14  the halfway move follows repeaters (547 moved)                                -616.8    -180.7
15  no halfway move; readies from the synchronizer; fill slot flags               -467.7    -73.0
16  diamond legalizer; held cells fixed for good                                  -788.5    -108.3
17  gates and repeaters between held registers and their pins held too          -481.0    -93.1
18  broadcast back to two stages (trunk to the four column copies)               -950.9    -112.5
19  normalizer kept whole by synthesis and fenced in the west column             -356.1    -4.4
20  configuration and egress fenced too (not kept); scan chains by margin         -394.9    -11.9
    (kept)
21  normalizer fence clear of the fill port and of a 10 um strip along the west  -189.3    -2.5
    edge
22  fill port input register and queue, rate read registered in the normalizer,  -662.3    -44.5
    carry-select adder stage, far configuration registers on their slices'
    reset copies (the last of five tries)
23  run 21 with a two-entry offer buffer at each book chain node                 -333.2    -3.1
24  broadcast in two beats with run 22's changes (commit 191229a)                -265.5    -2.2
25  run 24 with the ladder port queue, the broadcast's release registers on      -122.5    -0.7
    their slices' reset copies, a carry stage on the rate read, the adder in
    parts of 9 bits
26  runs 23 and 25 together (commit a6a4456)                                     +36.6     0
=== ============================================================================ ========= ==========

Causes and fixes
----------------

The normalizer's single multiply stage was the latest path at synthesis and missed by 1.4 ns once
placed. Its five rows per part now reduce in carry-save form over two stages, and the carry
propagation has a stage of its own (runs 5 onwards; the normalizer has not been the worst unit
since run 7).

Once the registers that face slice pins were held beside them (run 5), every one-cycle bus across
the die missed instead: a register in the top's units drove the far registers across 850 um.
The broadcast, configuration and fill buses were given a middle stage (run 7), and the placement
estimate was moved from the platform's mean of all layers to M4 across and M7 up, since the
top's long nets cross the slices on M7 only. That run gave -305 ps.

Three faults of the layout tool cost most of the later runs. The default legalizer packs rows
afresh on every call, and in the middle channel it moved held registers by up to 380 um (a
legal placement run through it again moved cells by 7.8 um on average); the diamond legalizer
keeps legal cells where they are (run 16). Global placement counts the slices' area in the
density of the 12 um channel, so it pushed the inverter between a branch register and its two
slice pins into the north margin, 200 um from both::

    u_broadcast.upd_data[980]$_DFF_P_ (775.5, 231.4) -> _39862_ (INV) at (778.7, 438.5) -> u_slice7/upd_data[164]   -495.5

Holding those gates beside the pins (run 17) closed every branch-to-slice path. Timing-driven
global placement also buffers long nets itself, so a search behind a register's data pin must
pass repeaters (run 14).

The middle stage per half of the die (run 7) ran two 272-bit buses side by side through the west
half of the middle channel, and the channel's busiest cut needed every free track (see
top_route.rst). With the branch registers and their gates held beside the slice pins, the
trunk meets the four column copies in one cycle, so the broadcast went back to two stages
(run 18). The normalizer's stages then spread again, until synthesis kept the module whole and
the floorplan fenced it in the west column (run 19). The fence at first covered the fill port,
whose skid and credit logic it pushed away (runs 19 and 20); run 21 moves it below the port.
The configuration unit and the egress were fenced too in run 20, but their registers held beside
the slices lost their enable gates to the fence, 850 um away, and those fences were dropped.

Where it stands
---------------

Run 26 meets the target: +36.6 ps at SS and no failing endpoint, on the placed top of commit
a6a4456 with the slice abstract of run 21. The changes that closed it, by the endpoints of run
21:

============================================= =========== =========== ==========================
start -> end                                  endpoints   worst (ps)  fix
============================================= =========== =========== ==========================
fill port -> fill skid                        4           -189        input register, queue
slices' ``bk_valid`` -> book chain nodes      9           -142        offer buffer per node
configuration: rate read through the table    16          -130        rate read and carry
                                                                      registers
normalizer, carry-propagate stage             10          -75         carry-select in 9-bit
                                                                      parts
reset copy -> configuration                   2           -43         slices' reset copies
============================================= =========== =========== ==========================

Each change moved the global placement of the unheld logic, so the runs in between also opened
new misses that the next change closed: the ladder port had the fill port's pattern (-203 ps in
run 24), the broadcast's release registers beside the slices took their reset from the
broadcast's copy (-197 ps), and the rate read still crossed the die in one cycle once
registered in the normalizer (-142 ps). Run 25 left one new miss, ``unit_empty[4]`` to the
configuration's empty flag (-60.1 ps, the seven empty flags spread along the channel), which
run 26 does not show. The costs: first-book latency 31 of 32 cycles, fill visibility 5 of 6,
an AHB access to the core eight ``clk`` edges, and about 4,300 more flops for the offer buffers
and the port queues.

The abstract that CI builds from the present slice floorplan differs from run 21's (CI gave
-137.1 ps at a655b54 where run 21 gave -189.3 ps), so CI's figure for the same RTL is the one
that the README quotes. On the abstract of the slice with its new grid (slice_ir.rst) the CI
flow gives +63.9 ps at 56012a4, and +16.0 ps at a9f0fef, whose only RTL change takes the
book's reserved bits out of the chain's offer buffer; that change moved the global placement
again, as every change before it did.

Not checked
-----------

Hold, clock trees and routing are not part of these runs (see top_route.rst for the first
routed trial). ``make top-early`` and the floorplan and channel checks pass on the placed top.
