Slice clock tree, routing and sign-off
======================================

The slice was taken from placement through its own clock tree, global and detailed routing,
an ECO check on the routed database, the GDS merge and the hand-off views, and then through the
full sign-off. The routed slice closes at both corners on the flow's extraction and routes with
no router marker. Its mean clock insertion at SS is 279.6 ps, within the 280 ps that the
specification gives the slice tree.

What ran
--------

``make slice-final slice-views slice-picture`` on 8 threads, then ``signoff run
signoff/fxagg_slice.toml -j 4 --out build/signoff/fxagg_slice`` (``make slice-signoff``). Each
stage writes its own database (``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_1_fill.odb``,
``6_final.odb``) and runs again only when its inputs change. From the placed slice the stages
took about 2 minutes for the tree, 1.5 for global routing, 3 for detailed routing and fill,
half a minute for the ECO check and 1 for the final report and GDS.

Floorplan fix
-------------

The first detailed route ended with 14 markers on M4, all at macro seams:

::

    Violations left: 8 Metal Spacing on M4, 4 Short on M4, 2 Corner Spacing on M4.
      4 at ( 104.37 99.89 ) - ( 104.40 99.89 ): pins or wires hemmed in by obstructions or supply wires

The two middle ladder columns stood 32 nm apart, and the two macros of every column abutted.
The macro LEFs block M4 up to their outlines and have their pins and supply rails on M4 at the
outline, so the seams broke the 72 nm wide-metal spacing and left the pins beside them no legal
access. The floorplan now keeps 0.48 um (ten M4 tracks) between the middle columns and between
the two macros of each column. Each spine loses 0.24 um (69.55 um wide), and each edge strip of
rows 0.24 um. The slice was placed again from the new floorplan: setup +25.5 ps at SS with ideal
clocks, 63% utilization.

Clock tree
----------

The tree starts at the ``clk`` pin in the middle of the inner edge and is built at both
corners (``CORNERS = slow fast``) from LVT buffers, with its skew bounded at 25 ps and a slew
aim of 70 ps at SS. The SRAM clock pins are taken off the clock before the tree. Each SRAM
then gets a buffer of its own beside its pin, fed from the net above the leaf buffer of the
nearest register, so that it is clocked with the spine registers next to it. The first try hung
the SRAM pins on leaf nets directly, and their 25 fF each slowed one leaf to a slew of 190 ps and
the SRAMs to 458 ps. After the tree the SDC is read again with the tree marked as built, so that
the port budgets count from the mean arrival, and setup and hold are repaired.

Two more repairs sit in the tree stage. Setup repair at placement had turned some port buffers
into inverter pairs, which left 62 outputs and 39 inputs without a buffer of their own; each
switching port gets a buffer again (57 on the final placement), held by ``dont_touch``. Sign-off
found 79 slew misses on the ``scan_en`` tree at SS (0.42 ns at the SE pins against 0.32 ns),
which every flow repair passed by because the constraints hold ``scan_en`` constant. That tree is
now repaired with the case analysis lifted and then kept with ``dont_touch`` (713 cells), since
later repairs, seeing no timing on it, sized it down for area until it missed again (0.34 ns).

The first port buffers moved each port to a new net and left the old net, which bore the
port's name, on the inner side. Netlists written from the layout joined the two, and sign-off's
structure check read 15 loops, 42 undriven pins and 57 nets with fighting drivers there. The
cells on a port's net now move to a new inner net, and the port keeps its own.

Mean insertion and spread of the register clock pins, and their worst slew, from the routed
views (one corner per session, extracted parasitics):

=========== ================ ============= ==================
Corner      Insertion (ps)   Spread (ps)   Clock pin slew (ps)
=========== ================ ============= ==================
SS          279.6            27.4          72.1
TT          213.3            24.1          54.3
FF          176.0            25.0          46.7
=========== ================ ============= ==================

The first tree, with buffers up to BUFx12f and a slew aim of 60 ps, had 305 ps of insertion at
SS by its own estimate. BUFx16f and BUFx24 in the upper levels brought that to 264 ps, which
routed to 307 ps, and the aim of 70 ps to 246 ps by estimate and 279.6 ps routed. The top's
boundary registers are to be clocked from taps matched to 279.6 ps at SS and 176.0 ps at FF.
The tree has 560 buffers in nine levels.

Routing
-------

Signals and clocks route on M2 to M6, the clock from M4 up. The platform keeps 25% of every
layer in reserve for global routing. At that reserve the first global route left 133 gcell edges
of M3 and M5 one track over it, in spine 2. Every layer now keeps 15%, and after the repairs on
the global routes the slice is routed globally once more as a whole, since the repairs reroute
only the nets they touch. The global route ends with 20 gcell edges one track over the 15%
reserve, all with free tracks, near the broadcast pins under the middle columns. The layout
setting ``FASTROUTE_TCL`` is applied by the stock flow at the floorplan only, so the reserves are
set before global routing instead.

Detailed routing converged to no marker: 1,066,122 um of wire and 1,255,129 vias.

Timing
------

================================ ============ ============ ============ ============
Stage                            SS setup     SS hold      FF setup     FF hold
                                 (ps)         (ps)         (ps)         (ps)
================================ ============ ============ ============ ============
placement (ideal clocks)         +25.5        --           --           --
clock tree, after repair         +9.6         --           --           +15.0
global route, whole reroute      +10.5        +22.6        +220.5       -1.2
routed, flow extraction          +0.2         +20.8        +176.8       +4.8
routed, after the ECO            +8.6         +20.8        +182.7       +6.7
================================ ============ ============ ============ ============

After the tree the flow reports the worst of both corners, shown here under SS for setup and
under FF for hold. The tree stage repairs hold to 15 ps and the global route stage to 5 ps.
Hold took 4,005 buffers at the tree and about 1,700 more at global route. The whole reroute at
the end of global routing moved the last hold ends at FF by a few ps. The worst ends of every
round were scan inputs (SI), each fed straight from the previous flop's QN.

The ECO stage extracts the routed slice and runs the router's repair on the routed database
when setup or hold is within 5 ps or a limit is broken, rerouting what it changed. On the final
layout it swapped the pins of one cell and resized one more, rerouted four nets, and brought
setup at SS from +0.2 to +8.6 ps and hold at FF from +4.8 to +6.7 ps. It also checks the scan
enable tree with the case analysis lifted, and stops on a miss.

Area
----

================================ ============ ============
Figure                           Placed       Routed
================================ ============ ============
Standard cells (um2)             12,852       13,718
Utilization                      63%          65%
Clock buffers                    --           560
Repair buffers, hold included    --           10,094
================================ ============ ============

Sign-off
--------

The full run (``make slice-signoff SLICE_SIGNOFF_FLAGS=--record``, every mode at SS, TT and FF)
took 2 hours 19 minutes beside other jobs and gave these lines, among others. Its figures are in
``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed, 97 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  equiv        6 of 6 items passed, 1006 s
    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  electrical   19 of 19 items passed, 3340 s
    PASS  slack        54 of 54 items passed, 3347 s
    PASS  corners      14 of 14 items passed, 3348 s
    PASS  routing      6 of 6 items passed, 4655 s
    FAIL  gatesim      0 of 22 items passed, 5146 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            fxagg_broadcast.sv:133: Assertion failed in fxagg_tb.dut.u_broadcast: update
            released by a slice that holds none
    PASS  drc          3 of 3 items passed, 6998 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
            note: 55836 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 7268 s
    PASS  clocks       15 of 15 items passed, 8354 s
    PASS  sdc          29 of 29 items passed, 8355 s
    SIGNOFF FAIL fxagg_slice (not signed off): 24 passed; failed: mutants, gatesim, ir
    figures: cell_area_um2=13718 power_mw=108.73 setup_slack_ns=0.018333 hold_slack_ns=0.008065
    FAIL  ir           0 of 2 items passed, 7520 s
            fail drop/VDD: 1.4966 % (at most 0.5), 10.5 mV at u_credit.u_bank0.u_ram (30.2, 173.328)
            fail drop/VSS: 1.5437 % (at most 0.5), 10.8 mV at u_credit.u_bank1.u_ram (75.032, 172.944)

Worst slack at sign-off, from its own extraction (ps):

=========== ============ ============ ============ ============ ============ ============
Mode        SS setup     SS hold      TT setup     TT hold      FF setup     FF hold
=========== ============ ============ ============ ============ ============ ============
func        +18.3        +21.3        +129.2       +16.2        +188.6       +8.1
shift       +5,485.3     +21.3        +5,596.2     +16.2        +5,655.6     +8.1
bist        +18.3        +21.3        +129.2       +16.2        +188.6       +8.1
=========== ============ ============ ============ ============ ============ ============

The static drop is three times the slice's share of 0.5%, and worst at the credit SRAMs. They
stand at the outer end of the spines, where the M5 straps run at the sparse spine pitch of
10.8 um, so one or two straps cross each 16.72 um macro and join its M4 rails. A macro grid
with straps of its own over the credit SRAMs is the fix, at the cost of a new floorplan and
layout. It stands in the pending list.

The gate-level runs failed at time 0 on the synthesized netlist as on the final one. The top's
reset copies in the reset control are registers without a reset, so from the random and all-ones
starts they read deasserted for the first few edges, and ``disable iff (!rst_n)`` let the top's
RTL checks fire before the bench's reset reached them. The broadcast's check that no slice
releases an update it does not hold fired first, and the configuration bus and skid checks on
other starts. The layout was not at fault, and the RTL bench fails the same way when it is started
from random values.

Each module's assertions now wait until the module has taken its reset low at two edges in a
row. A single low at the first edge can be the start value of one copy, while the second low has
passed the common stage and reaches every copy on the same edge. The guard is simulation-only
code beside the assertions, and the properties are otherwise unchanged. A fault planted in the
broadcast's busy flags still fired its check 370 ns after reset from the zero, random and
all-ones starts.

``signoff run signoff/fxagg_slice.toml --only lock,gatesim -j 3`` on the same netlists, at
00c5bbc:

::

    FAIL  gatesim      22 of 23 items passed, 3556 s
            fail pending/*: nothing fails under the pending row fxagg_slice:gatesim: remove the row

All 88 simulations (22 runs from four starts each) ended in BENCH PASS. The row was then
removed from the pending list, and the check was not run again after that.

============================== ================ ================
Gate-level runs                Before           After
============================== ================ ================
Synthesized netlist            0 of 11          11 of 11
Final netlist                  0 of 11          11 of 11
First failure                  time 0           none
============================== ================ ================

Not checked
-----------

* Mutants failed only on a pending row for mutants that the list has since dropped; the
  mutants themselves met their bars. With the pending list as committed, the run's misses are
  gatesim and ir, both listed. Every gatesim run has since passed in a run of its own, and its
  row left the list.
* The full sign-off was not run again after the assertion guard, nor was the top's gate-level
  check, where the slices run as RTL behind the same guard.
* The specification still gives the spines as 69.8 um wide and the edge strips as 14.8 um; the
  macro gaps made them 69.55 and 14.56 um.

* The slice's insertion was measured with the top's tree absent. The top must bring ``clk`` to
  the slice pin within 370.4 ps at SS to keep the whole under 650 ps.
* The global route ends with gcell edges one track over the reserve. Detailed routing closed
  them, but a route with none was not reached.
