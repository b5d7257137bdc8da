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

The routed slice (208.656 x 199.8 um) at commit 67f8ff5: four ladder-bank columns with their
pins facing two spines, the credit macros at each spine's outer (north) end, under the denser
spine straps of its new grid. The placed top, with the normalizer's fence in the west column, is
in [doc/images/top_place.png](doc/images/top_place.png), the routed top in
[doc/images/top_route.png](doc/images/top_route.png).

## Targets and measured results

Function and placement rows come from `make ci` on a clean checkout of commit a9f0fef; the
other rows name their run record in [runs/](runs/README.rst) and the commit it was run at.

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | bench `test=workload`, both levels, a9f0fef |
| first book after a ladder update | at most 32 cycles | 31 | bench `test=latency`, a9f0fef |
| fill visible to credit reads | at most 6 cycles | 5 | bench `test=latency`, a9f0fef |
| testbench, 11 runs | all pass | 11 of 11 at both levels | `make bench`, a9f0fef |
| testbench time, all runs | under 40 s | 51 s at each level, machine shared | `make bench`, a9f0fef |
| mutants caught, all modules | at least 26 of 30 | 26 of 30 at each level | `make mutants`, a9f0fef |
| mutants caught, control logic | at least 14 of 20 | 18 of 20 at each level | `make mutants`, a9f0fef |
| RTL lines and branches covered | at least 90% each | 99.1% and 98.0% (top), 99.1% and 98.4% (slice), no exclusion | `make coverage`, a9f0fef |
| Murphi models of the credit buffer | no error, every entry retires | 12,529,030 and 6,265,878 states, no error | `make model`, a655b54 |
| equivalence, synthesized and placed netlists | proved at both levels | equivalent, all four proofs | `make eqcheck`, a9f0fef |
| four-state reset, scan shift, BIST on the netlists | all pass | all pass at both levels; all 20 chains of the top shift | `make gatesim`, a9f0fef |
| slice cells at synthesis | planned 72,000, at most 108,000 | 78,995 (W = 4) | runs/slice_size.rst |
| slice setup slack at placement (SS, 5% OCV, 25 ps) | no worse than about -42 ps | +30.6 ps | `make ci`, a9f0fef |
| slice routed: setup SS, hold FF (flow extraction) | met | +5.8 ps, +8.1 ps, no router marker | runs/slice_ir.rst, 78dfeb0 |
| slice static drop | at most 0.5% | 0.547% VDD, 0.543% VSS in the full sign-off at 67f8ff5 (1.50% and 1.54% before the new grid) | runs/slice_ir.rst |
| slice clock insertion (SS / FF) | 280 ps of the 650 ps | 279.6 / 176.0 ps, spread 27 ps (before the new grid) | runs/slice_route.rst |
| slice utilization | 63% | 62.9% placed | `make ci`, a9f0fef |
| SLVT share | at most 25% of cells | slice 18.6% placed (a9f0fef), 24.0% routed (runs/slice_route.rst); top 0% | `flow/check_layout.py` |
| channels between slices | at most 12 um | 12.0 um | `make ci` (top-layout), a9f0fef |
| slice full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (setup +12.6 ps SS, hold +8.0 ps FF, gatesim 22 of 22, DRC and LVS clean, 108.3 mW); the static drop is open and listed | runs/slice_ir.rst, 67f8ff5 |
| top setup slack at placement | no worse than about -42 ps | +16.0 ps, TNS 0 (+63.9 ps at 56012a4) | `make ci`, a9f0fef; runs/top_place.rst |
| top scan chains | 20 chains, never mixing clocks | 20 chains, every flop on one, all shift through | `make gatesim-scan`, a9f0fef |
| top clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 960.8 ps and 13.6 ps at SS, 598.0 ps and 12.0 ps at FF, on the flat extracted network (own trunk, H-tree and region taps) | `make top-flat`, runs/top_route.rst run B, 99f4694 |
| top routed: detailed route, flat timing | no violation; setup and hold met | 0 violations, GDS merged; flat setup -125.1 ps SS, hold -28.6 ps SS and -34.9 ps FF | `make top-flat`, runs/top_route.rst run B, 99f4694 |
| middle-channel congestion (DR12) | fits | two beats: busiest cut 308 of 654 free tracks (47%) on the placed top; the routed top's global route within its tracks (522 edges over the 15% reserve), no detailed-route violation | runs/top_congestion_dr12.rst, 191229a; runs/top_route.rst, 99f4694 |
| top static drop at workload power (DR8) | 1.9% of the supply | 1.62% VDD, 1.65% VSS at an estimated 1.23 W, on the first placement | runs/top_grid_dr8.rst |
| peak power | recorded | 108.7 mW a slice, 10.4 mW for the top's own cells (placed), 880.3 mW for the block | runs/peak_power.rst |
| static drop at 1.25 times peak power, both levels added | at most 3% | 2.11% VDD, 2.13% VSS (top grid on the placed top, slice's signed-off drop of its new grid); 3.30% and 3.39% before the new grid | `make ir-budget`, runs/peak_power.rst |
| early sign-off (constraints and taps) | no failure | both levels | `make flow-ci`, a9f0fef |

## Status

The specification, interface manual and design review are in [doc/](doc/spec.rst). The whole
RTL exists at full size (PROVIDERS_PER_CYCLE = 4), passes the testbench at both levels through
the sign-off command with the mutant and coverage bars met, and is frozen at commit 56012a4
(die 944.624 x 453.6 um, 0.4285 mm2; the specification's section RTL freeze), with one change
since for an early sign-off failure (a9f0fef). Both levels are
synthesized and placed at full size in CI and meet the placed-timing target, with scan chains
stitched at both levels, and the netlists are proved equal to the RTL and simulated at gate
level. The slice is routed to GDS on its new grid, and its full sign-off passes every check but
the static drop. The top has its
own clock tree and is routed to GDS with no router violation, but misses setup and hold in
flat timing.

Nothing is signed off. Open:

- The slice's static drop is 0.547% (VDD) and 0.543% (VSS) against its share of 0.5%, worst at
  a credit macro under its own straps, after the grid fix that took it from 1.50% and 1.54%
  (runs/slice_ir.rst). It is the slice's one open item in its full sign-off.
- The routed top misses in flat timing: setup by 125.1 ps at SS on the broadcast trunk into the
  column registers, hold by 28.6 ps (SS) and 34.9 ps (FF) at the book ports' outputs. Its flow
  has no repair on the routed database yet (runs/top_route.rst).
- The top's clock insertion is 960.8 ps at SS against DR9's 650 ps: at the width that the
  extraction prices, a buffered trunk costs about 45 ps for each 100 um, and the farthest slice
  pin lies about 1,040 um of trunk from the northwest clock pin. The spread across slices is
  13.6 ps.
- The top's full sign-off has not run; a run of its layout and timing checks alone is recorded
  in runs/top_route.rst. The top's own static drop on the routed grid has not run.
- The static drop budget at 1.25 times peak power (2.11% and 2.13% against 3%) rests on the top's
  grid solved on the placed top with its cells' power from placement, not on the routed top.
- The testbench's 11 runs take over the 40 s aimed at on the shared machine.

Every miss that the checks see stands in [signoff/pending](signoff/pending) with its figure.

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
