# fxagg

fxagg is a credit-screened FX price aggregator for a trading venue's matching ASIC, in ASAP7 at a
1.2 GHz core clock. Each provider ladder update (one provider, one currency pair, one side, four
price levels) is normalized to USD notional at the top and broadcast to eight identical slices,
which rebuild that pair and side's top-four book for each of the 256 takers, screening every level
against the taker's remaining bilateral credit and marking it up by the taker's tier. Fills
decrement credit by read-modify-write of the credit macros, with forwarding into every credit
read. The block has two levels: the slice `fxagg_slice` (208.656 x 199.8 um, 12 SRAM macros),
hardened once and placed eight times, and the top `fxagg` (944.624 x 453.6 um, 96 macros in all).

<img src="doc/images/top_route.png" width="480" alt="routed top">

The routed top of run W (below): the eight slices in two rows, the top's logic in the
west column, the margins, the middle channel and the east column, the M7 supply straps drawn and
the power-only M8 and M9 left out. The routed slice is in
[doc/images/slice_route.png](doc/images/slice_route.png).

## Present build: run W

Run W (runs/top_skew_eco.rst) is run V's routed top (runs/top_signoff_eco.rst; the RTL of run U,
in which STATUS crosses to `hclk` as one held word) with the second ECO's two rounds on
OpenROAD's extraction done again, now with two steps in each round: cells at either end of
a long net over a slice move to the slice's edge, and the ends that sizing cannot reach, the
clock-gate enables and late register ends, get their registers' or gates' clocks delayed (useful
skew), bounded by the delayed registers' own setup and hold, the port registers' spread and the
latest register before the step. Its layout comes from the RTL and constraints of 029bfc2 and the
flow of commits 400ddd4 and cd1b40a; the slice, its views and the top's placement, routing and
first ECO are run V's, and the slice is figure for figure the release 1.0 slice (commit c8d817d).
Figures below come from run W unless the row names another run. The routed-slack and flat timing
checks fail on any miss that [signoff/pending](signoff/pending) does not list by its item.

| level | sign-off | what failed or did not run |
| --- | --- | --- |
| slice `fxagg_slice` | **SIGNOFF PASS** on run V's slice, which run W keeps: the full run (`-j 4 --record`, 14:44 to 18:57 UTC on 2026-12-24, at commit b67c112) passed 28 checks, among them slack (setup +24.0 ps at SS, hold +9.7 ps at FF), drc (0 markers on 84 of the 420 windows that it draws), lvs, ir (0.299%), power (108.62 mW), clocks (latency 282.7 ps, skew 32.5 ps), mutants (26 of 30, 18 of 20 in control logic) and goals | nothing |
| top `fxagg` | no verdict: the full run (`-j 6 --record`, from 00:37 UTC on 2026-12-25 at commit ef8aee2, alone on the machine until 03:45) passed lock, size, structure, design, equiv (6 of 6), rtl, bench (15 of 15, 73 s of runs), coverage, gatesim (22 of 22), mutants, placement, grid, crossings (11 of 11), macros, electrical (19 of 19; no pin over 0.32 ns, the worst 0.272 ns at SS), parasitics, corners and power (4 of 4); it ended lvs OPEN on the wells tool row (5,328 n-wells) and slack OPEN: setup at SS misses at 1 of 35,665 ends by 9.3 ps, in func and bist, the enable of `u_egress.u_bk1.u_spare_gate` from the input `bk1_ready` (release 1.0: -28.8 ps at 6 ends, -49.8 ps in all; run V: -25.5 ps at 16 ends), and every hold item passed, +5.5 ps at FF | DRC had drawn 481 of its 874 windows at 04:25 and could not end in the session (about three windows a minute); routing, drc, levels, goals and record did not end, so there is no verdict. Ended OPEN, each failure on its row: clocks (20 of 24: port registers at TT and FF, 0 over at SS), ir (1.972% VDD, 1.977% VSS against 1.9%); exceptions, constrained and sdc passed. The project's own flat timing, checks and hand-off ran beside it from 03:45, once the DRC was seen not to end in time |

The slice is signed off. The top is not. `signoff run --release` was not run at either level;
the top's release bars fail on any open item. `make handoff` wrote the hand-off views again from run W's final layout and read them back (04:10 UTC; doc/integration.rst describes them).

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | sign-off bench: slice run V (b67c112), top sign-off, run W (ef8aee2) |
| first book after a ladder update | at most 32 cycles | 31 | sign-off bench: slice run V (b67c112), top sign-off, run W (ef8aee2) |
| fill visible to credit reads | at most 6 cycles | 5 | sign-off bench: slice run V (b67c112), top sign-off, run W (ef8aee2) |
| testbench runs | all pass | 14 of 14 (slice), 15 of 15 (top); the status crossing bench passes | sign-off bench: slice run V (b67c112), top sign-off, run W (ef8aee2); `make bench-crossing` |
| testbench time | under 40 s | 74 s at the slice (run V, beside the top's sign-off) and 73 s at the top (run W, alone); missed | sign-off bench: slice run V (b67c112), top sign-off, run W (ef8aee2) |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | slice 26 of 30 and 18 of 20; the top's mutants check passes (2 of 2 items; survivors 13, 15, 28, 29) | sign-off mutants: slice run V (b67c112), top sign-off, run W (ef8aee2); runs/mutants.rst |
| RTL lines and branches covered | at least 90% each | the coverage check passes at both levels (3 of 3 items); 99.1% and 98.4% (slice), 99.1% and 98.0% (top) in release 1.0 (c8d817d) | sign-off coverage: slice run V (b67c112), top sign-off, run W (ef8aee2) |
| equivalence to the RTL | proved at both levels | EQUIVALENT: synthesized and final netlists of the top (run W) and of the slice (CI at 8a3b3b3); sign-off equiv 6 of 6 at both levels | `make eqcheck-top`, `make eqcheck-slice`; sign-off equiv: slice run V (b67c112), top sign-off, run W (ef8aee2) |
| reset, scan shift, BIST on the final netlists | all pass | pass at the top (run W): all 20 chains shift (125,324 flops), BIST ends and the flag check trips; the top's sign-off gatesim 22 of 22 | `make signoff-top-checks` parts, run W; sign-off gatesim, top sign-off, run W (ef8aee2) |
| slice timing (sign-off) | met | setup +24.0 ps at SS, hold +9.7 ps at FF, every mode; slack 54 of 54 items | slice sign-off, run V (b67c112; the slice of release 1.0) |
| slice static drop | at most 0.5% | 0.299% at 108.62 mW | slice sign-off ir, run V (b67c112); [drop map](doc/images/slice_drop_VDD.png) (release 1.0) |
| slice clock | 280 ps of the 650 ps | 282.7 ps latency at SS, skew 32.5 ps (sign-off); 273.1 ps mean insertion (flow) | slice sign-off clocks, run V (b67c112) |
| slice cells, utilization | planned 72,000 at synthesis | 78,983 at synthesis, 97,058 placed, 64.95% | slice sign-off, run V (b67c112) |
| SLVT share | at most 25% of cells | slice 24.0%, top 0% of 73,875 | `flow/check_layout.py`, run W (cd1b40a) |
| channels between slices | at most 12 um | 12.000 um | `flow/check_layout.py`, run W (cd1b40a) |
| slice DRC and LVS | clean | DRC 0 markers on 84 of 420 windows, LVS pass, 0 router violations | slice sign-off, run V (b67c112) |
| top routed (the router's extraction) | slack not negative | setup -19.7 ps at SS (TNS -224.8 ps), hold +11.7 ps at SS and +7.1 ps at FF, 0 router violations | second ECO's last round, run W (cd1b40a) |
| top sign-off timing | slack not negative | setup -9.3 ps at SS at 1 of 35,665 ends, -9.3 ps in all, func and bist (release 1.0: -28.8 ps at 6 ends, -49.8 ps; run V: -25.5 ps at 16 ends, -91.7 ps); hold +5.5 ps at FF, no end missing; no slew pin over 0.32 ns, the worst 0.272 ns (release 1.0 and run V: one pin, 0.360 and 0.373 ns) | top sign-off slack and electrical, top sign-off, run W (ef8aee2) |
| top flat timing, both netlists | slack not negative | setup -89.9 ps at SS (func, bist; the output `fil_ready`; `lad_ready` -68.6 ps), worse than release 1.0 (-73.9 ps) and run V (-83.2 ps); +130.0 ps at FF; hold +24.2 ps at SS and +7.1 ps at FF; shift +4,154.4 ps | `make top-flat` (`flow/check_flat.py`), run W (cd1b40a) |
| clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 875.6 ps and 11.6 ps at SS, 595.5 ps and 10.3 ps at FF | `make top-flat`, run W (cd1b40a) |
| top sign-off | SIGNOFF PASS | the slice is signed off; the top is not (above); open items below, each on its pending row | slice run V (b67c112), top sign-off, run W (ef8aee2) |
| peak power | recorded | 108.62 mW a slice (TT, slice sign-off of run V); the top's power check passed on run W (4 of 4); the top's own cells not measured since run L (20.21 mW); the block about 890 mW | slice sign-off power, run V (b67c112); top sign-off, run W (ef8aee2); runs/peak_power.rst for run L |
| drop at 1.25 times peak power, both levels | at most 3% | not judged on runs U and V or release 1.0: the top's drop check did not end; on run T's grid the sign-off's solver read 1.87% VDD and 1.97% VSS at 1.0 times and 2.862% and 3.011% at 1.25 times with the slice's earlier drop added | `make ir-budget-signoff-solver` on run T's grid; runs/peak_power.rst |
| die | 428,482 um2 | 428,481 um2 (944.624 x 453.6 um) | sign-off size, top sign-off, run W (ef8aee2) |

## Open

Each open item of the top stands in [signoff/pending](signoff/pending) with its figure and cause,
keyed to the sign-off items that it names, or, for a miss of the project's own checks, under a
key without a colon.

- Top setup at SS (`fxagg:slack:setup/func/SS`, `fxagg:slack:setup/bist/SS`): -9.3 ps at 1 of
  35,665 ends in run W's sign-off, the enable of `u_egress.u_bk1.u_spare_gate` from the input
  `bk1_ready`. The gate's clock input is reached about 140 ps ahead of its registers; the useful
  skew step gave it one buffer and took a second out again, since that left 3.3 ps of hold at the
  gate's registers, under the step's 10 ps margin. Release 1.0 read -28.8 ps at 6 ends.
- Flat setup (`flat_setup_func_slow`, `flat_setup_bist_slow`): -89.9 ps at SS at the output
  `fil_ready` in `make top-flat` (`lad_ready` -68.6 ps), against -73.9 ps in release 1.0 and
  -83.2 ps in run V, so the release figure is not recovered. Hold at FF is met there (+7.1 ps at
  worst, elsewhere). The port's window between the flat budgets is negative under the 5% derate
  on about 875 ps of divergent clock, and its path carries hold buffers behind an INVx1 that
  drives a long wire; sizing that inverter (`flow/top/output_trim.tcl`, run at commits 282d750
  and daa7be1, now out of the build) was undone by the ECO's own repairs or spent the flat hold
  (runs/top_skew_eco.rst).
- Clock insertion (`flat_insertion_slow`, DR9): 875.6 ps at SS against 650 ps. The far slices'
  clock pins lie about 1,028 um of wire from the clock pin at the northwest corner, and at the
  least delay per um (a BUFx16f every 170 um) with the slice's own 273 ps the cap can't be met
  from that corner (doc/design_review.rst, R3-7).
- Port registers against the mean clock arrival (`fxagg:clocks`): run W's sign-off read 0 of 691
  registers over 41.65 ps at SS, 202 at TT and 237 at FF (worst `u_fill.u_port.port_data[20]`,
  72.4 ps early at FF), as in run Q; the other 20 clock items pass.
- Top static drop (`fxagg:ir`): run W's sign-off read 1.972% (VDD) and 1.977% (VSS), 13.8 mV,
  against 1.9%, on run T's grid, which run W keeps. The worst point is the middle of `u_slice2`, 25 um from
  the bump columns, where the current runs sideways on M8.
- Wells (`fxagg:lvs:wells`, a tool row, tried again on run W): the check counts the n-wells
  inside the slice cells but none of their taps, and reads 5,328 n-wells without a tap.
  `flow/check_wells.py` stands in and finds all 7,078 n-wells of run W's GDS reaching a tap.
- The top's full sign-off of run W: the run passed 22 checks and ended slack, clocks, ir and lvs OPEN, each failure on its pending row, but its DRC had drawn 481 of 874 windows at 04:25 UTC, about three a minute at `-j 6`, and could not end before the session did, so routing, drc, levels, goals and record have no result and there is no verdict; runs/signoff.csv keeps run L's figures for the top (`fxagg:record`). The run needs about six hours on this machine, most of it DRC, which no session has left after a layout change; starting it first in a session, alone, gives it that.
- The testbench's runs take 74 s at the slice (run V, beside other runs) and 73 s at the top
  (run W, alone), over the 40 s aimed at.
- Mutants still alive: the top's 13 (the broadcast ignores slice 0's release) and the slice's 4
  (the credit port's round-robin order); in run W's draws the top's 15, 28 and 29 and the
  slice's 5 and 16 survived too, which runs/mutants.rst argues equivalent at the ports.
- Open review findings: the drop solver's model of a slice's draw (R3-2), a trunk on the wide
  rule (R3-8) and the port registers' balance at TT and FF (R3-9), in doc/design_review.rst.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command (`.ci/run`; 3,287 s on a clean checkout of 165fe22, beside the slice's full sign-off; its routed top read setup -38.3 ps and hold +7.1 ps at FF, as run V): model tests and cases, the testbench and the status crossing bench, mutants and coverage at both levels through the sign-off command; both levels at full size through detailed routing, the top placed and routed on the routed slice's views; on each placed level the floorplan, slack, macro, grid, SLVT and channel checks and early sign-off, on each routed level the router's violations and opens and setup and hold at both corners; equivalence and gate-level runs of both levels' final netlists. A negative routed slack fails unless signoff/pending lists it for that kind and corner, by a sign-off row such as `fxagg:slack:setup/func/SS` or an own row `route_KIND_LEVEL_CORNER`. |
| `make signoff` | both levels to GDS, the full sign-off of each (the top's after the slice's, whose run it reads), and the project's own checks: equivalence, gate-level reset, scan and BIST on the final netlists, SLVT, channels, n-well taps, flat timing in every mode at both corners, held to non-negative slack, 650 ps of insertion and 120 ps of skew across slices (`flow/check_flat.py`), and the drop budget of both levels |
| `make release` | the sign-off command's release bars at each level on the layouts of `make signoff` |
| `make handoff` | the views for chip integration from the `make signoff` build (doc/integration.rst) |
| `make model` | the Murphi models of the credit buffer (installs the `rumur` package; outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

Required tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Verilator 5,
Python 3.11, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and the step that each runs.
`build/` holds every result and is not committed.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[credit buffer model checking](doc/credit_buffer.rst), [run records](runs/README.rst).
