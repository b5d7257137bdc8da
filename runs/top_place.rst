Top placed on the slice abstract
================================

The top was synthesized with the slice as a black box from its slow timing view, floorplanned
around the eight slices of the real abstract (208.656 x 199.8 um) and placed, at the slow corner
with 5% OCV, 25 ps of setup uncertainty and ideal clocks. It is placed at full size from the
committed scripts, but its timing is far from the target of about -42 ps: the last committed
state reads -1,412.1 ps (TNS -502.7 ns) in the run that CI makes (``make top-place``, 4 threads,
commit 3d56d21), the same as run 3.

What ran
--------

``make top-place`` and ``make top-early`` in a build folder outside the checkout, with the slice
views of the placed slice (slice_place.rst). Each run below changed one thing.

================================================= ========= =========== ===================================
Run                                               WNS (ps)  TNS (ps)    worst paths
================================================= ========= =========== ===================================
1 first placement, no setup repair                -1,668.2  -143,154.6  fill row bus to the far slices
2 a fill and configuration register per slice,    -319.9    -38,217.5   slice outputs into the
  setup repair after placement                                          configuration unit, its read mux
3 slice outputs registered, read sources a cycle  -1,412.1  -502,681.1  inside the normalizer
  ahead (the committed RTL), 6 threads
4 as 3, with the west-column units' registers     -1,480.9  -433,608.5  inside the normalizer
  held to the west column (not kept)
================================================= ========= =========== ===================================

Run 1 failed by 1.67 ns on the fill router's row bus: one register per row drove the fill inputs of
all four slices of the row, about 850 um::

    u_fill.far_data[58]$_DFFE_PP_/QN ... u_slice7/fil_data[20]   -1668.2 (VIOLATED)

A register per slice for the fill and configuration buses, and setup repair after placement as the
slice has it, brought run 2 to -320 ps. Its worst paths were slice outputs (fail flags, done,
idle, mem_busy) crossing the die into the configuration and reset units, and the configuration
read mux, whose sources lie apart in the west column::

    u_slice0 -> u_config.fail[0]$_DFF_P_                          -319.9
    u_config.index[0]$_DFFE_PP_ -> u_config.ack_rdata[14]$_DFFE_PP_ -276.2

Those were answered in the RTL by a return register beside each slice and a cycle that selects and
registers each read source before the answer. In run 3, which was placed on that netlist, the
normalizer's multiply stage fell apart instead: its cells were spread along the margins, up to
500 um from its own registers, with about 25 cells and four long wires between two registers::

    u_normalizer.select_data[50]$_DFF_P_ -> u_normalizer.multiply_part[85]$_DFF_P_  -1412.1

Holding the registers of the west-column units to that column (run 4) did not help, because the
multiplier's logic cells carry no unit name after flat synthesis and still spread. The change was
not kept. The endpoints that miss in run 4, grouped by the units at both ends:

========================================= =========== ===========
start unit -> end unit                    endpoints   worst (ps)
========================================= =========== ===========
normalizer -> normalizer                  633         -1,481
configuration -> configuration            101         -125
configuration -> slices                   173         -938
ingress -> ingress, normalizer            98          -373
reset control -> fill router, chains      77          -348
normalizer -> broadcast                   27          -392
broadcast -> slices                       12          -150
========================================= =========== ===========

Diagnosis and next steps
------------------------

The top's own logic is small (about 37,000 cells in a die of 945 x 454 um), and the placer spreads
it over the channels and margins. Placement alone decides whether a deep stage holds together,
which is why runs 2 and 3 differ by a second on paths that the RTL change did not touch. The next
runs need, in this order: a fifth normalizer stage that splits the multiply (first book 27 cycles,
bound 32) and a hierarchical synthesis that keeps the normalizer's logic named, so that a region
holds all of it; the per-slice configuration and fill registers placed beside their slices by
query; the core reset distributed through a register tree instead of one net; and the ingress
skid buffer's select fanout duplicated.

Not checked
-----------

The top has no scan chains (its 3 core-clock chains and the fabric-clock chain are not swapped or
stitched). Hold, clock trees, routing and the grid on the real abstract were not run.
``make top-early`` passes (lock, taps, exceptions, constrained, sdc).
