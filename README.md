# fxagg

fxagg is a credit-screened FX price aggregator for a trading venue's matching ASIC, in ASAP7 at a
1.2 GHz core clock. Each provider ladder update (one provider, one currency pair, one side, four
price levels) is normalized to USD notional at the top and broadcast to eight identical slices,
which rebuild that pair and side's top-four book for each of the 256 takers. Every provider level
is screened against the taker's remaining bilateral credit, marked up by the taker's tier and
merged with the provider number as tie-break. Fills from the execution engine decrement credit by
read-modify-write of the credit macros, with forwarding into every credit read. The block has two
levels: the slice `fxagg_slice` (12 SRAM macros), hardened once and placed eight times, and the top
`fxagg` (96 macros in all).

![routed slice](doc/images/slice_route.png)

The routed slice (208.656 x 199.8 um) at commit 8a4e015, which the build at d1b94e9 reproduces
figure for figure: four ladder-bank columns with their pins facing two spines, the credit macros
at each spine's outer (north) end under straps of their own. The placed top, with the
normalizer's fence in the west column, is in [doc/images/top_place.png](doc/images/top_place.png),
and the routed top (run L, commit 016382a, with the slice of d1b94e9) in
[doc/images/top_route.png](doc/images/top_route.png).

## Targets and measured results

Function and placement rows come from `make ci` on a clean checkout of commit 016382a (44.9
minutes); the other rows name their run record in [runs/](runs/README.rst) and the commit it
was run at. The commits after 016382a add the drop budget in the sign-off's solver and run both
budgets in `make signoff`, and change the pending list, the run records and the documents;
`make ci` passed again on a clean checkout of 5ac2035 (38.6 minutes). From f0a1b99 on, `make ci`
routes both levels and places the top on the routed slice's views. It passed on a clean checkout
of f0a1b99 in 24.7 minutes, with the routed figures of the slice at d1b94e9 and of run L (slice
setup +8.7 ps at SS and hold +9.1 ps at FF, top -40.1 ps and +3.6 ps, no router violation at
either level), and the top placed at +30.3 ps.

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | bench `test=workload`, both levels, 016382a |
| first book after a ladder update | at most 32 cycles | 31 | bench `test=latency`, 016382a |
| fill visible to credit reads | at most 6 cycles | 5 | bench `test=latency`, 016382a |
| testbench, 11 runs | all pass | 11 of 11 at both levels | `make bench`, 016382a |
| testbench time, all runs | under 40 s | 41 s at the slice level in CI (the bench check's note; the top's runs gave no note there, so 40 s or less); 42 s at the top in its full sign-off; machine shared | `make bench`, 016382a; runs/top_route.rst |
| mutants caught, all modules | at least 26 of 30 | 26 of 30 at each level | `make mutants`, 016382a |
| mutants caught, control logic | at least 14 of 20 | 18 of 20 at each level | `make mutants`, 016382a |
| RTL lines and branches covered | at least 90% each | 99.1% and 98.0% (top), 99.1% and 98.4% (slice), no exclusion | `make coverage`, 016382a |
| Murphi models of the credit buffer | no error, every entry retires | 12,529,030 and 6,265,878 states, no error | `make model`, a655b54 |
| equivalence to the RTL | proved at both levels | equivalent: synthesized and placed netlists of both levels (016382a), and the final netlists of run L and of the slice at d1b94e9 | `make eqcheck`; runs/top_route.rst |
| four-state reset, scan shift, BIST on the netlists | all pass | all pass at both levels, on the placed netlists (016382a) and the final ones (run L, slice d1b94e9); all 20 chains of the top shift | `make gatesim`; runs/top_route.rst |
| slice cells at synthesis | planned 72,000, at most 108,000 | 78,995 (W = 4) | runs/slice_size.rst |
| slice setup slack at placement (SS, 5% OCV, 25 ps) | no worse than about -42 ps | +28.1 ps | `make ci`, 016382a |
| slice routed: setup SS, hold FF (flow extraction) | met | +8.7 ps, +9.1 ps, no router marker (8a4e015, and the same at d1b94e9) | runs/slice_ir.rst |
| slice static drop | at most 0.5% | 0.425% VDD, 0.442% VSS (2.97 and 3.10 mV, at spine cells) in the full sign-off at d1b94e9, which passed | runs/slice_ir.rst |
| slice clock insertion (SS / FF) | 280 ps of the 650 ps | 311.8 / 204.7 ps, spread 40 ps (flow); 328.0 ps latency at SS in sign-off | runs/slice_ir.rst, d1b94e9 |
| slice utilization | 63% | 62.9% placed | `make ci`, 016382a |
| SLVT share | at most 25% of cells | slice 18.6% placed (016382a), 23.7% routed (d1b94e9); top 0% (run L) | `flow/check_layout.py` |
| channels between slices | at most 12 um | 12.0 um | `make ci`, 016382a; run L |
| slice full sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed, setup +21.9 ps SS, hold +7.5 ps FF, 108.2 mW | runs/slice_ir.rst, d1b94e9 and again at b448bfc |
| top setup slack at placement | no worse than about -42 ps | -253.9 ps in CI (listed in signoff/pending); +30.3 ps in the placement of runs G and L on the routed slice's views | `make ci`, 016382a; runs/top_route.rst |
| top scan chains | 20 chains, never mixing clocks | 20 chains, every flop on one, all shift through | `make gatesim-scan`, 016382a and run L |
| top clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 948.7 ps and 12.8 ps at SS, 626.3 ps and 11.6 ps at FF, on the flat extracted network | `make top-flat`, runs/top_route.rst run L, 016382a |
| top routed: detailed route, timing | no violation; setup and hold met | 0 violations, GDS merged; after the routed ECO -40.1 ps setup at SS and +3.6 ps hold at FF (flow extraction, inputs' hold taken 20 ps early); flat setup -60.8 ps at SS, hold misses only at four output ports (-49.8 ps at FF) | `make top-flat`, runs/top_route.rst run L, 016382a |
| top full sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, every failing item on a pending row: lvs (wells, tool row), electrical (12 slew pins), slack (setup -75.4 ps SS, hold -15.1 ps FF), clocks (port registers up to 103.7 ps off the mean), ir (5.10% and 5.38% on the bumps) and drc (2,294 M4 markers, all inside the slices' credit memories) | runs/top_route.rst, run L at b448bfc |
| middle-channel congestion (DR12) | fits | two beats: busiest cut 308 of 654 free tracks (47%) on the placed top; routed runs with no detailed-route violation | runs/top_congestion_dr12.rst, 191229a; runs/top_route.rst |
| top static drop at workload power (DR8) | 1.9% of the supply | 1.62% VDD, 1.65% VSS at an estimated 1.23 W, on the first placement | runs/top_grid_dr8.rst |
| peak power | recorded | 108.2 mW a slice (sign-off, d1b94e9 and b448bfc), 20.2 mW for the top's own cells (sign-off power table of run L), 885.4 mW for the block | runs/peak_power.rst |
| static drop at 1.25 times peak power, both levels added | at most 3% | met in the router's drop solver: 1.965% VDD, 2.009% VSS; missed in the sign-off's (OpenROAD's) solver on the same layout and loads: 6.969% VDD, 7.308% VSS (top grid on routed run L, slice's signed-off drop at b448bfc) | `make ir-budget`, `make ir-budget-signoff-solver`, runs/peak_power.rst |
| early sign-off (constraints and taps) | no failure | both levels | `make flow-ci`, 016382a |

## Status

The specification, interface manual and design review are in [doc/](doc/spec.rst). The whole
RTL exists at full size (PROVIDERS_PER_CYCLE = 4), passes the testbench at both levels through
the sign-off command with the mutant and coverage bars met, and is frozen at commit 56012a4
(die 944.624 x 453.6 um, 0.4285 mm2; the specification's section RTL freeze), with one change
since for an early sign-off failure (a9f0fef). Both levels are synthesized and placed at full
size in CI, with scan chains stitched at both levels, and the netlists are proved equal to the
RTL and simulated at gate level. Both levels are routed to GDS from the committed scripts: the
slice with straps of its own over the credit macros and buffers beside its far ports
(8a4e015, built again unchanged at d1b94e9), the top with its own clock tree, balanced again on
the routed top, and an ECO stage on the routed database (run L, 016382a); their final netlists
are proved equal to the RTL and pass the gate-level runs.

The slice is signed off: its full sign-off at d1b94e9 ends SIGNOFF PASS, and again at b448bfc on
the layout built anew from 016382a (runs/slice_ir.rst).
The top is not: its full sign-off of run L at b448bfc (runs/top_route.rst) ended SIGNOFF OPEN
after 12,210 s. It passed 23 checks, among them power, grid, routing, crossings, the constraint
checks, levels and the gate-level runs; lvs (wells, a tool row), electrical, slack, clocks, ir
and drc failed, each on a row of signoff/pending. Open:

- The routed top misses timing. Its sign-off of run L finds setup -75.4 ps at SS at 42 ends
  (configuration writes across the die, whose launch and capture clock branches part at the
  root, so that the 5% derates on about 850 ps of clock cost about 85 ps) and hold -15.1 ps at
  FF at 6 ends (the configuration's far registers into a slice's pins), down from -133.1 ps and
  -16.6 ps in run G, with the shift mode's -76.2 ps at the scan inputs gone. The flow's own
  extraction reads setup at -40.1 ps. Flat timing misses hold only at four output ports (up to
  49.8 ps at FF), whose budgets it counts from all registers' mean arrival, the slices' included.
- 12 pins stay over the slew limit at the top (24 in run G): long repeated nets whose slews
  sign-off reads up to 1.8 times the flow's extraction, which the routed repair did not mend.
- The top's port registers spread up to 103.7 ps from the mean clock arrival at SS against
  41.65 ps (233 of 691 over): the routed balance evens the taps' means but not the registers
  on port paths within a tap.
- The top's drop check misses 1.9%: on the bump array it finds 5.10% (VDD) and 5.38% (VSS)
  at the middle of a slice, where its solver feeds each slice's current into the middle of
  each of the slice's M6 supply pins. The project's grid script gives the same figure in the
  same solver (5.17% and 5.42%; `make ir-budget-signoff-solver`), and about a quarter of it in
  the router's solver on the same DEF, resistances, loads and bumps (1.15% and 1.17%), so the
  four-fold gap of the earlier record lies in the solvers. The budget of 3% at 1.25 times peak
  power with both levels added is met in the router's solver (1.965%, 2.009%) and missed in the
  sign-off's (6.969%, 7.308%); the top grid needs more metal or more bumps over the slices to
  meet it there.
- The top's sign-off wells item counts the n-wells inside the slices but not the slices' tap
  cells; it is listed as a tool row, and `flow/check_wells.py` stands in (all 7,078 n-wells of
  run L reach a tap; runs/top_route.rst).
- The top's clock insertion is 948.7 ps at SS against DR9's 650 ps: the minimum-width trunk
  costs about 45 ps for each 100 um, the slices' pins arrive at about 550 ps, and the slice's own
  tree adds 312 ps. The spread across slices is 12.8 ps.
- In CI the top's placement misses by 253.9 ps (listed in signoff/pending): on the placed
  slice's abstract it started 1,017.6 ps short on the broadcast's branch registers. The sign-off
  builds on the routed slice's views place at +30.3 ps.
- The top's DRC, on the 874 windows that the check draws of 4,370, finds 2,252 markers of
  M4.W.3 and 42 of M4.S.2, every one inside a credit memory's outline in a slice copy: the
  slice's grid vias onto the memory's M4 supply rails draw M4 96 nm across, the rails' own
  height in the kit's LEF, which the rule forbids. The slice's own sign-off sampled no window
  holding those vias. A trial with single-cut fixed vias drew the same M4 and was dropped.
- The testbench's 11 runs take 41 s (slice, in CI) and 42 s (top, in the full sign-off) on the
  shared machine, over the 40 s aimed at.

Every miss that the top's sign-off of run L saw stands in [signoff/pending](signoff/pending)
with its figure. The project's own checks beside the command are listed in
[tools/README.rst](tools/README.rst) and in the run records.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests and cases, the testbench, mutants and coverage at both levels through the sign-off command; both levels at full size through detailed routing, the top placed and routed on the routed slice's views as in `make signoff`, with the floorplan, slack, macro, grid, SLVT and channel checks and early sign-off on each placed level, and on each routed level the router's violations and opens and the setup and hold at both corners (`flow/check_route.py`); equivalence of both levels' synthesized and final netlists, and the gate-level simulations of the final ones. Negative slack fails unless signoff/pending lists it. Independent steps run side by side, the layout on `CI_THREADS` (3) threads |
| `make signoff` | both levels to GDS, the full sign-off of each, and the project's own checks on the final netlists and GDS (equivalence, gate-level runs, SLVT, channels, n-well taps, flat timing) |
| `make model` | the Murphi models of the credit buffer (installs the `rumur` package; outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

Required tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5, Python 3.11,
and the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names, with their versions and the step that each runs.
`build/` holds every result and is not committed.

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[credit buffer model checking](doc/credit_buffer.rst), [run records](runs/README.rst).
