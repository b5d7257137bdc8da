Slice DRC at the credit memories, and its clock tree
====================================================

The slice's grid now feeds the credit memories' M4 rails through vias of its own, 72 nm tall
with one V4 cut, and its credit straps stand 0.108 um further east, so no via over a credit
memory draws M4 that M4.W.3 or M4.S.2 forbid. The tree's leaves aim at a slew of 80 ps at SS,
which gives 14 ps of insertion on one placement. The final build also carries the top grid's
M6 supply pins at 5.4 um and an SLVT recovery in the ECO stage. Its mean insertion is
273.1 ps at SS and 169.7 ps at FF, against 311.8 ps and 204.7 ps before, and it meets setup
and hold on the flow's extraction with no router marker.

Cause of the DRC markers
------------------------

The top's sign-off of run L found 2,252 markers of M4.W.3 and 42 of M4.S.2, all inside credit
memories. The memory's layout is empty in the GDS (``fakeram7_128x64`` has no shape on any
layer), so over a memory only the grid's vias draw M4. The generated vias fill the crossing of
a 0.216 um strap and a 96 nm rail, so their M4 is 96 nm tall, four times the 24 nm minimum:

::

    - via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24 ... + ROWCOL 2 1 ;
    - VIA45_1_3_58_58 + RECT M4 ( -106 -48 ) ( 106 48 ) ...

The first VSS strap of each memory was centred 0.152 um from the memory's west edge, so it
spanned 0.044 to 0.260 um. Where it crossed a rail, the via was cut to the rail's start at
0.048 um (``VIA45_1_3_58_58``, 112 in a slice), 24 nm from the M4 signal pins that end at
0.024 um. Only the two memories placed N have their pins on that side, which matches the
markers (slice-local x 66.696 and 170.136 um, the west edges of ``u_bank1`` and ``u_bank3``).
The ladder memories' vias (``VIA45_1_2_58_58``) draw M4 24 nm tall and were not flagged.

Fix
---

``flow/slice/pdn.tcl`` centres a VSS strap on the memory's middle (offset 0.26 um, was
0.152), which moves every credit strap 0.108 um east. ``flow/slice/credit_vias.tcl``, run
after the grid is built, swaps each M4 to M5 via over a credit memory for
``via4_5_216_72_1_1``: M4 and M5 of 216 x 72 nm (three times the minimum) and one V4 cut of
216 x 24 nm, centred on the rail. The via's M4 lies inside the rail, which the router needs.
A first version of 120 nm (the width table's next step, two cuts) drew 6,720 router markers,
one short to the memory's M4 obstruction and four non-rectangular rail shapes at every via:

::

    Violations left: 5376 Rect Only on M4, 1344 Short on M4.

``flow/check_macro_vias.py`` lists the via definitions placed over the SRAM macros with their
M4 sizes and fails on an even multiple of 24 nm, on M4 within 40 nm beside a signal pin, and on
M4 that leaves the supply rail. ``make slice-final`` runs it.

================================= ========================= ================= ===============
DEF                               via over credit memories  M4 (nm)           verdict
================================= ========================= ================= ===============
signed-off slice (d1b94e9)        via4_5_216_96_2_1_250_58  216 x 96, 1,232   FAIL (M4.W.3)
                                  VIA45_1_3_58_58           212 x 96, 112     FAIL (M4.W.3,
                                                                              34 M4.S.2)
120 nm trial                      via4_5_216_120_2_1        216 x 120, 1,344  FAIL (leaves
                                                                              the rail)
09d5e3e, 6a717bd                  via4_5_216_72_1_1         216 x 72, 1,344   PASS
================================= ========================= ================= ===============

The kit's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) was run on windows of
the slice's GDS around ``u_bank1`` and ``u_bank3`` (18 x 23 um each, memory and west pins
included). The deck reports markers once for each cell, so a count is of via cells, not of
vias. On the signed-off slice both windows gave M4.W.3 (4) and M4.S.2 (34); on the slices of
09d5e3e and 6a717bd neither rule has a marker, and no marker lies in the new via's cell. The other markers in the
windows are of rules that stock blocks break, or sit on the window's edge.

Clock tree
----------

The tree of the signed-off slice has 7 to 8 levels under the root for 13,613 registers, 541
leaf buffers and 626 buffers in all. Its latest register at SS (routed, flow extraction) is
reached through the root at the pin (27 ps), a 134 um net to one BUFx24 (24 ps of wire,
83 ps of slew there), then stages of 35 to 42 ps, and a fifth-level net of 90 um (33 ps of
wire, 118 ps of slew) into a BUFx8 leaf of 25 registers (52 ps). About 230 ps of its 320 ps
(early clock path) lie in the cells and 84 ps in the wires. The 24 clock gates of the RTL (ICGx1, 7,900 of the
registers) sit at the fourth level: clk reaches them at 170 to 230 ps, the gate adds 45 ps and
its subtree three more stages. Two thirds of the registers lie in the west spine (x 26 to
78 um), while the pin sits at the middle of the south edge, where the top's tree ends.

The leaves' fanout is bound by the slew aim (LPN-0154: "leaves of the tree aim at a slew of
70.0 ps at the registers ... and drive 64 pin(s) at most"), and they drove 20 to 26
registers each. The limit that matters is 60 ps at the clock pins at TT, where the aim of
70 ps left 49.6 ps (47.1 ps in sign-off). An aim of 80 ps cut the leaves from 586 to 412 on
the new placement, and the tree's own estimate of its latency fell from between 324.0 and
336.1 ps to between 293.7 and 318.9 ps.

Two other changes were tried and dropped:

* A non-default rule of 0.12 um on M5 and 0.16 um on M6 for the 64 nets between tree cells of
  40 um or more, to cut their resistance fivefold. On the same tree and the same extraction
  it made the mean 8.3 ps later at SS (323.6 against 315.3 ps) and the spread 43.9 ps against
  25.6 ps: the wider wires' capacitance costs the smaller drivers more than the resistance
  saves, and the tree had been balanced for minimum width. The top's trunk of the same rule
  was extracted at about the minimum width's resistance as well (design review, DR9).
* A longest distance between tree cells of 60 or 100 um. By the tree's estimate 60 um added
  two levels and 100 um changed the whole topology; neither is a designed change.

The insertion depends on the placement, which changed with each change of the grid. On the
same tree settings the tree came to 311.8 ps (signed-off
grid), 276.8 ps (120 nm trial) and about 302 ps (72 nm vias, aim 70) at SS. The aim of 80 ps
is compared on one placement and one extraction (the ECO stage's SPEF, which reads about 12 ps
above the final one): 315.3 ps with the aim at 70 and 301.3 ps with 80, so it gives 14 ps.

On this placement the scan enable tree routed to 349 ps at an SE pin against 320 ps, which
stops the ECO stage. ``flow/slice/cts_repair.tcl`` now repairs that tree to a third of its
slew limit (was a fifth).

M6 supply pins at 5.4 um
------------------------

The top grid asked for the slice's M6 straps, which are its supply pins, at 5.4 um in place
of 10.8 um, since the top's drop solver feeds a slice at the middle of each pin (commit
60ce392). With them the detailed route grew by 39,830 um of wire (3.7%) and 20,799 vias and
still closed with no marker. The routed setup before the ECO fell from -1.6 to -6.9 ps at SS,
and the repairs that closed it left 26.7% of the cells in SLVT, over the 25% allowed. The
placement changed with the grid once more, so the tree's 273.1 ps cannot be laid to the pins.

``flow/slice/slvt_recover.tcl`` now runs in the ECO stage before the repair. It swaps SLVT
cells whose output pins keep 60 ps of setup slack for their LVT twins, roomiest first, in
batches of 250, and takes a batch back if setup falls under 5 ps (or under where it started),
until 24% of the cells are SLVT. In the final build it swapped 2,599 cells:

::

    slvt: 25892 of 97058 cells, 12326 with 60 ps of room, 2599 swapped to LVT, share 24.0%
    [INFO RCX-0911] Round 1 kept: setup slack 5.678, total 0.000, hold slack 9.812, ...

Results
-------

Every build ran ``make slice-views FLOW_THREADS=4``. Slack and insertion are the flow's, on
its own extraction, after the ECO.

=================================== ===================== ===================== =====================
Figure                              before (34a086f)      vias and tree         final, M6 at 5.4 um
                                                          (09d5e3e)             (6a717bd)
=================================== ===================== ===================== =====================
Insertion SS, mean (min, max)       311.8 (293.7, 333.8)  289.9 (272.6, 306.6)  273.1 (258.4, 292.0)
Insertion FF, mean                  204.7                 182.6                 169.7
Insertion TT, mean                  243.9                 221.3                 206.8
Spread SS / FF                      40.1 / 43.3           34.1 / 25.5           33.6 / 29.6
Clock pin slew SS / TT              71.9 / 49.6           77.0 / 54.1           78.3 / 55.0
Clock buffers, leaves               626, 541              512, 412              520, 421
Routed setup SS                     +8.7                  +6.4                  +5.7
Routed hold FF                      +9.1                  +5.2                  +9.8
Router markers                      0                     0                     0
SLVT share                          23.7% of 97,291       24.3% of 96,108       24.0% of 97,058
Wire (um), vias                     1,079,166, 1,264,783  1,073,039, 1,264,059  1,112,869, 1,284,858
Vias over credit memories           1,344 of 96 nm        1,344 of 72 nm        1,344 of 72 nm
=================================== ===================== ===================== =====================

The kit's deck on the final GDS, in the two windows above, finds no M4.W.3, M4.S.2 or M4.S.3
marker. ``signoff run signoff/fxagg_slice.toml --only slack,electrical,clocks -j 2`` ran on the
layout of 09d5e3e, before the M6 pins changed:

::

    PASS  electrical   19 of 19 items passed, 1398 s
    PASS  slack        54 of 54 items passed, 1399 s

Its worst setup is +18.0 ps at SS and its worst hold +7.5 ps at FF, in the func mode (+21.9
and +7.5 ps in the full sign-off of d1b94e9). Timed on that run's SS parasitics, the tree's
mean insertion is 300.1 ps; the same measure on the full sign-off's parasitics of d1b94e9
gives 328.0 ps, its recorded latency.

Not checked
-----------

* The slice's full sign-off was not run on the new layout, so its DRC, drop and timing are
  not judged there. The partial run above was on the layout before the M6 change, and none
  ran on the final one. The credit memories now have one V4 cut at each via where they had two;
  their drop was 1.68 mV of the 3.5 mV allowed, and the change was not measured.
* The clocks check of that partial run had not ended after an hour and was stopped, so the
  sign-off's clock-pin slew at TT and its port skew are not known for the new tree. The
  flow reads 55.0 ps at TT on the final build against the limit of 60 ps.
* The KLayout deck ran only on the two windows above, not on the whole slice.
* The top was not rebuilt on the new views, so the top's DRC and its insertion through the
  new tree are not measured.
* The equivalence check and the gate-level runs were not run on the new final netlist.
