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

The routed slice (208.656 x 199.8 um) at commit 8a4e015: four ladder-bank columns with their
pins facing two spines, the credit macros at each spine's outer (north) end under straps of their
own. The placed top, with the normalizer's fence in the west column, is in
[doc/images/top_place.png](doc/images/top_place.png), and the routed top (run G, commit c9ea680,
with the slice of 8a4e015) in [doc/images/top_route.png](doc/images/top_route.png).

## Targets and measured results

Function and placement rows come from `make ci` on a clean checkout of commit 2b36e7e; the
other rows name their run record in [runs/](runs/README.rst) and the commit it was run at. The
commits after 2b36e7e change the sign-off configuration, the pending list, a bench option
that only the top's power run sets (`+spec_hclk`) and the documents.

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | bench `test=workload`, both levels, 2b36e7e |
| first book after a ladder update | at most 32 cycles | 31 | bench `test=latency`, 2b36e7e |
| fill visible to credit reads | at most 6 cycles | 5 | bench `test=latency`, 2b36e7e |
| testbench, 11 runs | all pass | 11 of 11 at both levels | `make bench`, 2b36e7e |
| testbench time, all runs | under 40 s | 50 s (slice) and 49 s (top), machine shared | `make bench`, 2b36e7e |
| mutants caught, all modules | at least 26 of 30 | 26 of 30 at each level | `make mutants`, 2b36e7e |
| mutants caught, control logic | at least 14 of 20 | 18 of 20 at each level | `make mutants`, 2b36e7e |
| RTL lines and branches covered | at least 90% each | 99.1% and 98.0% (top), 99.1% and 98.4% (slice), no exclusion | `make coverage`, 2b36e7e |
| Murphi models of the credit buffer | no error, every entry retires | 12,529,030 and 6,265,878 states, no error | `make model`, a655b54 |
| equivalence to the RTL | proved at both levels | equivalent: synthesized and placed netlists of both levels (2b36e7e), and the final netlists of run G and of the slice at 8a4e015 | `make eqcheck`; runs/top_route.rst |
| four-state reset, scan shift, BIST on the netlists | all pass | all pass at both levels, on the placed netlists (2b36e7e) and the final ones (run G, slice 8a4e015); all 20 chains of the top shift | `make gatesim`; runs/top_route.rst |
| slice cells at synthesis | planned 72,000, at most 108,000 | 78,995 (W = 4) | runs/slice_size.rst |
| slice setup slack at placement (SS, 5% OCV, 25 ps) | no worse than about -42 ps | +28.1 ps | `make ci`, 2b36e7e |
| slice routed: setup SS, hold FF (flow extraction) | met | +8.7 ps, +9.1 ps, no router marker | runs/slice_ir.rst, 8a4e015 |
| slice static drop | at most 0.5% | 0.42% VDD, 0.44% VSS (2.97 and 3.10 mV, at spine cells; the credit macros 1.68 mV) in the full sign-off at 8a4e015, whose drop items passed; 0.547% and 0.543% at 67f8ff5 before the credit straps | runs/slice_ir.rst |
| slice clock insertion (SS / FF) | 280 ps of the 650 ps | 311.8 / 204.7 ps, spread 40 ps | runs/slice_ir.rst, 8a4e015 |
| slice utilization | 63% | 62.9% placed | `make ci`, 2b36e7e |
| SLVT share | at most 25% of cells | slice 18.6% placed (2b36e7e), 23.7% routed (8a4e015); top 0% (run G) | `flow/check_layout.py` |
| channels between slices | at most 12 um | 12.0 um | `make ci`, 2b36e7e; run G |
| slice full sign-off | SIGNOFF PASS | not yet: the run at 8a4e015 passed every check that ended, the drop included, failed ir only on a stale pending row for the drop, and was killed out of memory; the run again at 6d7465f passed every check that had ended but power and ir, whose workload simulation on the final netlist gave no verdict within its 40 minutes (it had ended in time in the first run) | runs/slice_ir.rst |
| top setup slack at placement | no worse than about -42 ps | -253.9 ps in CI (listed in signoff/pending); +30.3 ps in run G's placement on the routed slice's views | `make ci`, 2b36e7e; runs/top_route.rst |
| top scan chains | 20 chains, never mixing clocks | 20 chains, every flop on one, all shift through | `make gatesim-scan`, 2b36e7e and run G |
| top clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 971.7 ps and 5.3 ps at SS, 631.0 ps and 4.3 ps at FF, on the flat extracted network | `make top-flat`, runs/top_route.rst run G, c9ea680 |
| top routed: detailed route, timing | no violation; setup and hold met | 0 violations, GDS merged; after the routed ECO -103.6 ps setup at SS and +2.9 ps hold at FF (flow extraction); flat setup -103.6 ps at SS, hold -13.5 ps (SS) and -40.7 ps (FF) at output ports | `make top-flat`, runs/top_route.rst run G, c9ea680 |
| top full sign-off | SIGNOFF PASS | not ended: killed out of memory after 8,960 s; until then lvs (wells), crossings (since listed, passes alone), electrical (24 slew pins), slack (setup -133.1 ps SS, hold -16.6 ps FF, shift hold -76.2 ps FF) and power (hclk period, since mended in the bench) failed | runs/top_route.rst, 4dcf2e1 |
| middle-channel congestion (DR12) | fits | two beats: busiest cut 308 of 654 free tracks (47%) on the placed top; routed runs with no detailed-route violation | runs/top_congestion_dr12.rst, 191229a; runs/top_route.rst |
| top static drop at workload power (DR8) | 1.9% of the supply | 1.62% VDD, 1.65% VSS at an estimated 1.23 W, on the first placement | runs/top_grid_dr8.rst |
| peak power | recorded | 108.7 mW a slice, 10.4 mW for the top's own cells (placed), 880.3 mW for the block | runs/peak_power.rst |
| static drop at 1.25 times peak power, both levels added | at most 3% | 2.11% VDD, 2.13% VSS (top grid on the placed top, slice's signed-off drop at 67f8ff5) | `make ir-budget`, runs/peak_power.rst |
| early sign-off (constraints and taps) | no failure | both levels | `make flow-ci`, 2b36e7e |

## Status

The specification, interface manual and design review are in [doc/](doc/spec.rst). The whole
RTL exists at full size (PROVIDERS_PER_CYCLE = 4), passes the testbench at both levels through
the sign-off command with the mutant and coverage bars met, and is frozen at commit 56012a4
(die 944.624 x 453.6 um, 0.4285 mm2; the specification's section RTL freeze), with one change
since for an early sign-off failure (a9f0fef). Both levels are synthesized and placed at full
size in CI, with scan chains stitched at both levels, and the netlists are proved equal to the
RTL and simulated at gate level. Both levels are routed to GDS from the committed scripts: the
slice with straps of its own over the credit macros and buffers beside its far ports
(8a4e015), the top with its own clock tree and an ECO stage on the routed database (run G,
c9ea680); their final netlists are proved equal to the RTL and pass the gate-level runs.

Nothing is signed off. The slice's full sign-off at 8a4e015 passed every check that ended, the drop included, and failed ir only on a stale pending row; in its run again at 6d7465f every check that had ended passed but power and ir, whose workload simulation gave no verdict within its 40 minutes (runs/slice_ir.rst). Open:

- The routed top misses timing: after its ECO, setup by 103.6 ps at SS on the flow's extraction
  (configuration reads and broadcast branches across the die, and the 5% on-chip variation on
  clock branches of 560 to 670 ps), and in flat timing hold by up to 40.7 ps at FF at output
  ports, whose budgets count from all registers' mean arrival. Its sign-off run found setup
  -133.1 ps at SS, hold -16.6 ps at FF and, in shift, -76.2 ps from the scan inputs into the
  slices' chains, and 24 pins over the slew limit (runs/top_route.rst).
- The top's full sign-off has not ended: the machine ran out of memory 8,960 s into it. Until
  then lvs failed on 5,200 n-wells without a tap (the five it named lie inside the slices, whose
  own wells pass; the rest were not listed), crossings on unlisted entries (since listed; the
  check alone passes), electrical, slack, and power, because the workload's bulk set-up ran hclk
  faster than the SDC (the bench now keeps 2 ns for that run). The top's DRC, drop on the routed
  grid, clock and constraint checks and the levels check have not been judged.
- The top's clock insertion is 971.7 ps at SS against DR9's 650 ps: a buffered trunk at the
  width that the extraction prices costs about 45 ps for each 100 um, the slices' pins arrive at
  about 570 ps, and the slice's own tree adds 312 ps. The spread across slices is 5.3 ps.
- In CI the top's placement misses by 253.9 ps (listed in signoff/pending): on the placed
  slice's abstract of the new grid it started 1,017.6 ps short on the broadcast's branch
  registers. The sign-off build of the same RTL on the routed slice's views placed at +30.3 ps.
- The drop budget at 1.25 times peak power (2.11% and 2.13% against 3%) rests on the top's grid
  solved on the placed top and on the slice's drop as signed off at 67f8ff5.
- The testbench's 11 runs take about 50 s a level on the shared machine, over the 40 s aimed at.

Every miss that a finished check saw stands in [signoff/pending](signoff/pending) with its figure,
the top's from the run that did not end included, but for the top's power check, whose miss the
bench's `+spec_hclk` mends and which has not run again, and its crossings, whose entries are now
listed and which pass when run alone.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests and cases, the testbench, mutants and coverage at both levels through the sign-off command, both levels synthesized and placed at full size with their floorplan, slack, macro, grid, SLVT and channel checks and early sign-off, equivalence of both levels' netlists, and the gate-level simulations |
| `make signoff` | both levels to GDS, the full sign-off of each, and the project's own checks on the final netlists (equivalence, gate-level runs, SLVT, channels, flat timing) |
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
