Runs
====

One row for each run that decided something. Slack is setup slack at the slow corner (SS) with
5% OCV and 25 ps of setup uncertainty, with ideal clocks and placement parasitics up to
placement, and with the built tree and extracted parasitics after routing. Hold is the worst
hold slack at the fast corner (FF), and overflow counts gcell edges over the global route's
reserve. Hold, overflow and DRC are measured from the clock tree and routing on. Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice size
     - slice
     - synthesis, W = 4 and W = 2
     - -38 (estimate)
     - --
     - --
     - --
     - --
     - 11,114 (W = 4)
     - slice_size.rst
   * - slice placed
     - slice
     - placement, repaired
     - +24.4
     - 0
     - not run
     - not run
     - not run
     - 13,002
     - slice_place.rst
   * - slice routed
     - slice
     - routed, ECO, GDS and views
     - +8.6
     - 0
     - +6.7
     - 20 over the 15% reserve, none over capacity
     - 0
     - 13,718
     - slice_route.rst
   * - slice sign-off
     - slice
     - full sign-off, FAIL: gatesim and ir pending
     - +18.3
     - 0
     - +8.1
     - --
     - 0 judged (55,836 markers of rules that stock blocks break)
     - 13,718
     - slice_route.rst
   * - slice grid, M5 at 3.6 um over the spines
     - slice
     - routed, ECO, GDS; static drop not judged yet
     - +5.8
     - 0
     - +8.1
     - 17 over the 15% reserve
     - 0
     - 13,774
     - slice_ir.rst
   * - slice sign-off, new grid
     - slice
     - full sign-off at 67f8ff5, OPEN: ir listed (0.547% VDD, 0.543% VSS)
     - +12.6
     - 0
     - +8.0
     - --
     - 0 judged
     - 13,651
     - slice_ir.rst
   * - slice credit straps
     - slice
     - routed, ECO, views (7f58fa5); its sign-off lost to a full disk
     - +6.9
     - 0
     - +7.8
     - --
     - 0
     - --
     - slice_ir.rst
   * - slice far port buffers
     - slice
     - routed, ECO, views (8a4e015); sign-off below
     - +8.7
     - 0
     - +9.1
     - --
     - 0
     - 13,890
     - slice_ir.rst
   * - slice sign-off, 8a4e015
     - slice
     - full sign-off at 8a4e015 killed out of memory, every check that ended passed but ir on a stale pending row; run again at 6d7465f: power and ir timed out, the rest that ended passed
     - +8.7 (flow)
     - 0
     - +9.1 (flow)
     - --
     - 0 judged (drc passed)
     - 13,890
     - slice_ir.rst
   * - top grid (DR8)
     - top
     - placement, static drop
     - --
     - --
     - --
     - --
     - --
     - --
     - top_grid_dr8.rst
   * - top congestion (DR12)
     - top
     - global route
     - --
     - --
     - --
     - 215 over the reserve, none over capacity
     - --
     - --
     - top_congestion_dr12.rst
   * - top placed, first session
     - top
     - placement, repaired
     - -1,412.1
     - -502,681
     - not run
     - not run
     - not run
     - about 6,450 (own cells)
     - top_place.rst (runs 1 to 4)
   * - top placed, run 21
     - top
     - placement, repaired, normalizer fenced, boundary registers held, scan stitched
     - -189.3
     - -2,499
     - not run
     - not run
     - not run
     - --
     - top_place.rst (runs 5 to 21)
   * - top placed in CI
     - top
     - as run 21, on the abstract of the slice's present floorplan (commit a655b54)
     - -137.1
     - -3,964
     - not run
     - not run
     - not run
     - --
     - top_place.rst
   * - top placed, runs 22 to 26
     - top
     - RTL changes for the late paths; run 26 at a6a4456, on run 21's slice abstract
     - +36.6
     - 0
     - not run
     - not run
     - not run
     - --
     - top_place.rst
   * - top placed, CI flow at 67f8ff5
     - top
     - on the abstract of the slice with its new grid, from a clean build folder
     - +63.9
     - 0
     - not run
     - not run
     - not run
     - --
     - top_place.rst
   * - top congestion, two beats (DR12)
     - top
     - global route of the placed top at 191229a
     - --
     - --
     - --
     - 170 over the reserve, none over capacity, busiest cut 47%
     - --
     - --
     - top_congestion_dr12.rst
   * - top own clock tree (DR9)
     - top
     - own trunk, H-tree and region taps, balanced, repair after the tree, at 191229a
     - -86.1 (after the tree)
     - --
     - +3.7
     - global route of an earlier variant stopped, 6,860 over in the channel
     - not run
     - --
     - top_route.rst
   * - top routed, run A
     - top
     - own tree on a 0.16 um trunk rule, routed, GDS, flat timing (8bffc8d)
     - -233.6 (flat, SS)
     - --
     - -212.1 (flat, FF)
     - 393 over the reserve, all with free tracks
     - 0
     - --
     - top_route.rst
   * - top routed, run B
     - top
     - own tree at the minimum width, routed, GDS, flat timing (99f4694)
     - -125.1 (flat, SS)
     - --
     - -34.9 (flat, FF)
     - 522 over the reserve, all with free tracks
     - 0
     - --
     - top_route.rst
   * - top routed, runs C to F
     - top
     - routed with the ECO stage, GDS (flows of aad87ac to c9ea680 under trial)
     - -108.0 to -188.4
     - -11,154 to -15,892
     - +0.6 to +4.6
     - --
     - 0
     - --
     - top_route.rst
   * - top routed, run G
     - top
     - routed, ECO, GDS, flat timing (c9ea680, slice 8a4e015)
     - -103.6 (flow), -103.6 (flat)
     - -2,373
     - +2.9 (flow), -40.7 (flat, output ports)
     - --
     - 0
     - 11,801
     - top_route.rst
   * - top sign-off, run G
     - top
     - full sign-off at 4dcf2e1, killed out of memory after 8,960 s; lvs, crossings, electrical, slack and power failed, ir had no power
     - -133.1
     - -3,004
     - -16.6
     - --
     - not ended
     - 11,801
     - top_route.rst
   * - slice sign-off, d1b94e9
     - slice
     - the slice rebuilt on a new machine (as 8a4e015, figure for figure), full sign-off: SIGNOFF PASS, drop 0.425% and 0.442%
     - +21.9
     - 0
     - +7.5
     - --
     - 0
     - 13,767
     - slice_ir.rst
   * - top routed, runs H to L
     - top
     - routed, clock balanced again on the routed top, ECO, GDS (runs H to K trials, run L at 016382a, slice d1b94e9; run L built again at 016382a on a new machine, figure for figure); flat timing and own checks of runs K and L
     - -40.1 (flow, L), -60.8 (flat, L)
     - -526
     - +3.6 (flow, L), -49.8 (flat, output ports)
     - --
     - 0
     - --
     - top_route.rst
   * - top sign-off, run L
     - top
     - full sign-off at b448bfc on the bumps, SIGNOFF OPEN: lvs (wells, tool row), electrical, slack, clocks, ir (5.10% and 5.38%) and drc (2,294 M4 markers, all inside the slices' credit memories) on pending rows, levels passed; the drop gap to the own budget traced to the solvers (peak_power.rst)
     - -75.4
     - -663
     - -15.1
     - --
     - 2,294 markers
     - --
     - top_route.rst
   * - slice DRC and clock
     - slice
     - routed, ECO, views at 77300df: credit-memory vias of 72 nm M4, tree leaves aimed at 80 ps, M6 supply pins at 5.4 um, SLVT recovery in the ECO; insertion 273.1 ps SS, 169.7 ps FF
     - +5.7
     - 0
     - +9.8
     - --
     - 0
     - --
     - slice_drc_clock.rst
   * - top grid in the sign-off's solver (DR8)
     - top
     - grid solves on run L's routed DEF and on trial grids: the drop layer by layer, M8 and M9 at 2 um and 1 um spacing, an M7 pair over each slice's middle; whole design 1.87% VDD, 1.97% VSS at 885 mW
     - --
     - --
     - --
     - --
     - --
     - --
     - top_grid_signoff.rst
   * - top clock, runs M to Q (DR9)
     - top
     - routed, ECO on run L's placement: trunk buffers every 170 um, register taps from the trunk's end; run Q flat insertion 889.3 ps SS, sign-off --only slack,clocks,electrical
     - -33.5 (sign-off, Q)
     - -202
     - -3.2 (sign-off, Q)
     - --
     - 0
     - --
     - top_clock_dr9.rst
   * - top routed repair, E1 to E3
     - top
     - ECO trials on copies of run L's routed database against the sign-off's extraction; E3 committed, sign-off --only slack,electrical
     - -70.8 (sign-off, E3)
     - -807
     - +7.1 (sign-off, E3)
     - --
     - 0
     - --
     - top_eco_signoff.rst
   * - top closure, runs M, N, S, T
     - top
     - routed, ECO, GDS on the new slice with the new grid, tree and repair (77300df; T with the M7 pair's straps 0.2 um apart, 84ecde8); flat timing and own checks of T
     - -5.9 (flow, T), -73.9 (flat, T)
     - -10 (flow, T)
     - +3.8 (flow, T), +8.0 (flat, T)
     - --
     - 65 (M, N), 0 (S, T)
     - --
     - top_closure.rst
   * - release run
     - both
     - ``make signoff`` of c8d817d: GDS at both levels, own checks passed; slice sign-off FAIL on record only (28 passed, drop 0.299% and 0.268%, 108.58 mW); the top's sign-off did not end (11 checks passed)
     - +24.0 (slice, sign-off), -5.9 (top, flow), -73.9 (top, flat)
     - -10 (top, flow)
     - +9.7 (slice, sign-off), +3.8 (top, flow), +8.0 (top, flat)
     - --
     - 0 (slice, sign-off, 84 windows); top not judged
     - 13,704 (slice)
     - top_closure.rst
   * - run U
     - both
     - status crossing RTL: slice figure for figure as release 1.0, top placed and routed again, GDS; own checks of the top passed but flat timing (listed misses); top sign-off not ended (slack, electrical, lvs judged); slice sign-off killed by the out-of-memory killer, then run in part
     - -34.3 (top, flow), -54.9 (top, sign-off), -62.4 (top, flat)
     - -718 (top, flow), -1,380 (top, sign-off)
     - +2.3 (top, flow), -1.2 (top, sign-off), -3.4 (top, flat)
     - --
     - 0 router violations; top DRC not ended
     - --
     - status_crossing.rst
   * - run V
     - top
     - run U's routed top repaired again, first on the router's extraction (west outputs 6 ps more), then twice on OpenROAD's extraction, GDS; own checks passed, flat hold met, flat setup listed; slice SIGNOFF PASS; top sign-off stopped by the out-of-memory killer, then slack and electrical run alone
     - -38.3 (flow), -25.5 (sign-off, 16 ends), -83.2 (flat)
     - -917 (flow), -92 (sign-off)
     - +7.1 (flow), +5.5 (sign-off), +6.9 (flat)
     - 0
     - 0 router violations
     - --
     - top_signoff_eco.rst
   * - run W
     - top
     - run V's first ECO repaired again twice on OpenROAD's extraction, with cells of long nets over a slice moved to its edge and useful skew at the ends that sizing cannot reach, GDS; own checks and hand-off passed, flat setup listed; top full sign-off passed all that ended but lvs (tool row) and slack (listed), its DRC not ended in the session
     - -19.7 (flow), -9.3 (sign-off, 1 end), -89.9 (flat)
     - -225 (flow), -9.3 (sign-off)
     - +7.1 (flow), +5.5 (sign-off), +7.1 (flat)
     - 0
     - 0 router violations; top DRC not ended
     - --
     - top_skew_eco.rst
   * - top routed trial
     - top
     - stock clock tree, global route stopped (did not converge)
     - -366.8 (after the tree)
     - --
     - +0.9
     - 103,270 tracks over, not converging
     - not run
     - --
     - top_route.rst
   * - peak power
     - both
     - slice routed (sign-off power, 108.73 mW, then 108.15 mW at d1b94e9), top placed (workload activity, 10.42 mW), then routed run L (sign-off power table, 20.21 mW)
     - --
     - --
     - --
     - --
     - --
     - --
     - peak_power.rst
   * - IR budget at 1.25 times peak power
     - both
     - top grid solved at 1.25 times peak power, slice's sign-off drop scaled: FAIL (3.30%, 3.39%) with the old slice grid, PASS (2.11% VDD, 2.13% VSS against 3%) with the new one; on routed run L with the slice of d1b94e9, PASS (1.965% and 2.009%)
     - --
     - --
     - --
     - --
     - --
     - --
     - peak_power.rst
   * - gate-level simulation
     - both
     - placement (slice), synthesis (top), four states, zero delay
     - --
     - --
     - --
     - --
     - --
     - --
     - gatesim.rst

The top's grid run rests on estimated loads (1.23 W, the timer's default activity on the placed
slice), not on the workload's power, so its 1.65% is an estimate.

The block's peak power is 885.4 mW on routed run L (880.3 mW with the top placed), and at 1.25
times it both rails keep within 3% (1.965% and 2.009%) with the slice's drop as signed off at
d1b94e9.
