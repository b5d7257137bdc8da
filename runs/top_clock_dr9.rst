Top clock insertion, port registers and cross-die setup (DR9)
=============================================================

The top's clock now runs as follows (``flow/top/clock_tree.tcl``, ``clock_balance.tcl`` and
``clock_rebalance.tcl`` at commit 3fe84f9). The slice trunk keeps its path from the clock pin at
the northwest corner down the west column, along the channel to its middle and through the H to
the four columns, with a BUFx16f every 170 um in place of every 100 um. The register taps of the
channel, the north and south margins and the east column hang from the trunk's end in the
middle of the channel, so that any two of them share the trunk. The north taps hang from the
channel over the north slices on M7, as the south taps always did. Only the west column's taps
keep their own feeder from the root. At the tree, each tap's clock gates are padded at their
clock inputs up to the tap's latest gate before the taps are balanced on their means, and on
the routed top each gate is aimed at the target again. The slices' trunk is never padded for a
tap that comes out late.

Against run L (runs/top_route.rst), run Q of the committed scripts takes the flat insertion at
SS from 948.7 to 889.3 ps, leaves no port register past 41.65 ps from the mean on the flow's
extraction (233 of 693 in run L), and takes the routed setup after the ECO from -40.1 to -31.3
ps at SS. The cap of 650 ps at SS is still missed, by 239 ps, and cannot be met at the minimum
width from the northwest corner (below). At FF the insertion is 632.2 ps, within the cap.

Runs
----

Each run took run L's synthesis, floorplan and placement (commit 016382a, slice of d1b94e9,
whose views give the slice's insertion as 311.8 ps mean and 333.8 ps max at SS) through the
tree, global and detailed routing, the ECO and the GDS merge (``make top-final``, 4 threads),
each in a scratch build folder. Runs M to P were timed flat in the func mode at both corners
by the script that ``make top-flat`` runs; run Q ran ``make top-flat`` in every mode (shift and
bist give the same insertion, and shift's setup is +4,117.9 ps at SS). Run Q's first build
stopped in detailed routing when the shared disk filled, and the ``make top-flat`` call that
followed built it again from its global route.

=== ================================================================== =======
Run What changed                                                       scripts
=== ================================================================== =======
L   reference (runs/top_route.rst)                                     016382a
M   trunk and feeder buffers every 170 um                              (trial)
N   M, with the register taps fed from the trunk's end, the north taps (trial)
    hung from the channel, clock gates padded to their tap's latest at
    the tree, and no padding of the slices' trunk
O   N, with each clock gate aimed at the target on the routed top      (trial)
P   O, with the trunk and feeders on a 0.16 um rule on M6 and M7       (trial)
Q   O as committed, built again                                        3fe84f9
=== ================================================================== =======

Arrivals are late arrivals at SS with the 5% derate, as the flow times them (``slice pins``
is the mean of the eight slice clock pins). Port registers are the 693 top registers on paths
from or to a top port, read on the final database with the flow's extraction against the mean
clock arrival (midway between early and late) of all the top's registers of ``clk``. On run L
this reading gives the same 233 registers over 41.65 ps as the sign-off.

=================================== ======= ======= ======= ======= ======= =======
Figure                              L       M       N       O       P       Q
=================================== ======= ======= ======= ======= ======= =======
tree: slice pins (estimate, ps)     568.5   533.2   533.0   533.0   533.0   533.0
tree: taps' means (ps)              876-920 838-872 838-865 838-865 838-865 838-865
tree's repair: setup SS (ps)        -52.3   -49.5   -30.9   -30.9   -30.9   -30.9
tree's repair: hold FF (ps)         -57.7   -60.7   +2.8    +2.8    +2.8    +2.8
hold buffers of the tree's repair   16,225  14,762  8,295   8,295   8,295   8,295
routed: slice pins (ps)             545.8   528.8   520.6   520.6   593.4   520.6
routed: setup SS (ps)               -59.2   -147.8  -64.9   -64.9   -40.3   -64.9
routed: hold FF (ps)                -50.5   -63.2   -9.4    -9.4    -26.3   -9.4
after the ECO: setup SS (ps)        -40.1   -88.3   -29.4   -29.7   -26.3   -31.3
after the ECO: setup TNS SS (ps)    -526    -721    -534    -159    -760    -184
after the ECO: hold FF (ps)         +3.6    +1.2    +2.5    +2.3    +1.5    +2.4
flat insertion SS (ps)              948.7   929.0   889.8   889.3   962.2   889.3
flat insertion FF (ps)              626.3   642.3   632.5   632.1   671.0   632.2
flat: top's latest register SS (ps) 948.7   929.0   862.3   861.1   943.8   861.5
flat skew across slices SS (ps)     12.8    13.1    13.5    13.3    7.7     13.2
flat setup SS (ps)                  -60.8   -118.0  -53.6   -53.6   -47.9   -54.3
flat hold FF (ps)                   -49.8   -64.4   -43.7   -47.1   -54.2   -46.8
port registers over 41.65 ps, SS    233     233     0       0       --      0
port registers' least offset (ps)   -93.9   -98.0   -10.7   -11.9   --      -11.8
port registers' largest offset (ps) +5.6    +8.5    +15.7   +6.0    --      +5.9
=================================== ======= ======= ======= ======= ======= =======

The flat hold misses at FF are the output ports in every run, as in run L (``fil_ready`` and
the book ports), whose budgets the flat session counts from the mean of all registers, the
slices' included.

Trunk repeaters (run M)
-----------------------

The repeater spacing is taken from the cell and the wire, not swept. A repeated line's delay
per micron is least at a spacing of sqrt(2 (d0 + R C_in) / (r c)). From the slow Liberty, a
BUFx16f (LVT) drives 0.345 kohm (its delay's slope between 92 and 184 fF), has an intrinsic
delay d0 of 27.5 ps at a 40 ps input slew and 34 ps at 90 ps, and 2.26 fF at its input.
Run L's routed trunk segments extract at about 14.9 ohm and 0.145 fF a micron, vias included.
The optimum thus falls at 162 to 180 um, at 43.5 to 47 ps for each 100 um, against 47.6 ps at
the 100 um spacing of run L, so the committed spacing is 170 um. A BUFx24 drives 0.254 kohm
but has 33.6 ps of intrinsic delay, and gives about 42 ps for each 100 um at its own optimum,
no better once its slower input is counted.

The slice pins came 35 ps earlier on the estimate and 17 ps earlier on the routed top. Run M
alone lost setup, since its register taps were still fed from the root: a configuration write
from the south margin to the north margin missed by 147.8 ps when routed.

Register taps from the trunk's end (runs N and O)
-------------------------------------------------

In run L every register tap had its own feeder from the clock pin, so a north and a south tap
parted at the root. The sign-off's worst setup path of run L, ``u_config.middle_addr[1]`` on
the south_1 tap into ``u_config.far_addr[31]`` on the north_3 tap, was launched at 867.8 ps and
captured at 763.5 ps, with 5.6 ps of reconvergence credit. The channel's, north, south and east
taps now hang from the slice trunk's end in the middle of the channel, so every two of them
share the root, the trunk and, on one side of the die, the channel's feeder. In run N the same
kind of path (``u_config.middle_addr[8]`` into ``u_config.far_addr[38]``) parts in the
channel at 424 ps and gets 44.5 ps of reconvergence credit. In a first trial of run N the west
column's taps hung from the trunk's end too and came out late (a gate's registers at 970 ps on
the estimate, against a target of 829 ps), so they keep their feeder from the root.

The port registers that sign-off finds early in run L are the fill port's ``port_data`` (41
registers, 90 ps early) and the ladder input's ``port_data`` (192 registers, 53 ps early). Both
sit behind clock gates with shallow trees on the west_0 and west_1 gate taps, where the
balance had evened the tap's mean over all its gates. Each gate is now padded at its clock
input up to the tap's latest gate, at most to the target, before the taps are balanced (164
buffers at 41 gates in run N), and the routed balance aims each gate at the target as well
(15 buffers in run O). A tap that comes out later than the target is left as it is: run L's
balance padded the slices' trunk for such a tap, which adds to every slice's insertion.

Run N took the tree's repair from -52.3 to -30.9 ps of setup at SS and from -57.7 to +2.8 ps
of hold at FF, with half the hold buffers. The top's latest register in the flat timing came
down from 948.7 to 862.3 ps, so the slices now set the insertion.

Wide trunk (run P)
------------------

M6 and M7 allow 0.032, 0.16, 0.288, 0.416 and 0.544 um (the LEF's width table), so 0.16 um
(five times the minimum) is the narrowest wide rule. The extraction rules hold one width for
the resistance of each layer (0.032 um on M6 and M7, 11.88 and 12.51 ohm/um). A 200 um wire on
M7 in a DEF of its own, drawn once at 0.032 um and once under a 0.16 um rule, reads as
follows:

====================================== ============ ============
Extraction, same rules file            0.032 um     0.16 um
====================================== ============ ============
OpenROAD (as the sign-off extracts)    2,502.3 ohm  2,503.9 ohm
the router's (as the flow extracts)    2,502.7 ohm  500.8 ohm
====================================== ============ ============

The router's extraction scales the resistance with the drawn width; OpenROAD's does not, so
a wide trunk that the flow times as fast is timed at the minimum width's resistance in
sign-off, with more capacitance (25.8 against 16.7 fF in the router's reading). Run P routed
the trunk and feeders on the 0.16 um rule. Its DEF carries the rule (``LAYER M7 WIDTH 160
SPACING 72``) on every trunk net, but the router ran 53 to 80 um of several trunk nets on M4
and M5 at the minimum width, and wrote 135 um as taper near pins. Over the length on M6 and M7,
the flow's extraction read 9.4 to 10.7 ohm/um on the nets that stayed there (15 to 16 ohm/um at
the minimum width in run O) at twice the capacitance (45.6 against 23.2 fF for
``clk_trunk_2_out``), and the slice pins came out at 593.4 ps, 73 ps later than run O. The
0.16 um trial of the earlier record, read at 9.9 ohm/um, was such a mix. The wide trunk is not
kept.

Why 650 ps is out of reach
--------------------------

The farthest slice clock pins (``u_slice3`` and ``u_slice7``, x 816.3 um, in the channel at y
229.8 um) lie 1,028 um from the root buffer at the clock pin, along rows or over slices in any
order. At the best repeater spacing the trunk costs 43.5 to 47 ps for each 100 um at SS, so
the pins cannot come before about 480 ps (late), and the slices add 369 ps (late, their
maximum) in the flat timing: about 850 ps. Run O's 889 ps is within 40 ps of that. To meet
650 ps the pins would have to arrive by about 281 ps, 27 ps for each 100 um. Neither a wider
wire (above) nor another layer (M7 is the highest, and M6 carries the channel) gets there. The
clock entering the die at the middle of its north edge would cut the path to about 540 um; the
pin plan is not part of this work.

Sign-off timing of run Q
------------------------

``signoff run signoff/fxagg.toml -j 4 --only slack,clocks,electrical`` on run Q's layout (the
slice's views of d1b94e9), against the full sign-off of run L at b448bfc:

=================================== ======================== =========================
Item                                run L                    run Q
=================================== ======================== =========================
setup, func SS                      -75.4 ps, 42 ends,       -33.5 ps, 15 ends,
                                    TNS -0.663 ns            TNS -0.202 ns
worst ``u_config.far_addr`` end     -75.4 ps                 +9.6 ps
worst ``u_config.far_wdata`` end    --                       +1.3 ps
hold, func FF                       -15.1 ps, 6 ends         -3.2 ps, 2 ends
slew, func SS                       12 pins over             3 pins over
port registers over 41.65 ps, SS    233 of 691, 103.7 ps     0 of 691, 18.1 ps
port registers over 41.65 ps, TT    233 of 691               45 of 691, 50.1 ps
port registers over 41.65 ps, FF    334 of 691               237 of 691, 68.8 ps
=================================== ======================== =========================

Every configuration write across the die now meets setup at SS, and the port registers sit
within 41.65 ps of the mean at SS, but not yet at TT and FF (below). The 15 setup ends that miss are
the chains' ``unit_empty`` registers from the chains' valid registers (-33.5 and -32.1 ps), the
book egress's ready inputs into its clock gates and ``in_ready`` (up to -22.6 ps, from
``bk1_ready``), a slice's ``bk_valid`` into the chains' first offer gates (-11.7 ps), and
``u_config.write`` into a scan input of the egress (-25.0 ps). The two hold misses at FF are
``u_broadcast.hold_data[83]`` and ``[22]`` into ``trunk_data``, which the flow's extraction
had met with its 8 ps margin. Shift and bist give the same figures.

Port registers at TT and FF
---------------------------

The balance aims at SS alone, and the sign-off's clocks item (above) passes at SS but not at
TT or FF, in func and bist; the worst register is ``u_fill.u_port.port_data[20]`` at every
corner (773.7 ps against a mean of 791.9 ps at SS, 448.3 against 517.0 ps at FF). Read the
same way on run Q's final database with each corner's libraries (the flow's one extraction,
not the sign-off's per corner), the port registers lie within the 41.65 ps at SS and TT but
not at FF, so the flow's reading misses the 45 that sign-off finds at TT:

====== ============= ========================= =================
Corner mean (ps)     port registers' offsets   over 41.65 ps
====== ============= ========================= =================
SS     779.3         -11.8 to +5.9 ps          0 of 693
TT     606.5         -37.3 to +24.0 ps         0 of 693
FF     506.0         -57.2 to +36.9 ps         237 of 693
====== ============= ========================= =================

Those over at FF are the two input ports' registers again (the fill port's 41 at -57 ps, the
ladder input's 192 at -45 ps, and four valid and ready registers), on the west column's taps.
These taps are fed from the root and reach the target through 27 to 42 padding buffers, whose
delay falls further from SS to FF than that of the repeated wires that bring the other taps
there; the book egress's output registers, at the end of the channel's feeders, come out 23 to
31 ps late at FF. The sign-off of run L had 334 over at FF. A balance that weighs the FF
arrivals as well, or a west feeder that takes the trunk down the west column as far as it
goes before it branches, is the next step; neither is tried here.

Not run
-------

The full sign-off of run Q was not run, nor were equivalence and the gate-level runs on its
final netlist, its drop or its DRC. Runs M to P were not timed in sign-off, and the sign-off's
checks of run Q were only slack, clocks and electrical. The slice's own tree, which
another change is shortening, was read from its views of d1b94e9 throughout; a shorter slice
tree lowers the insertion by as much and moves the top's target with it.
