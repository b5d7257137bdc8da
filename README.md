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

The routed slice (208.656 x 199.8 um): four ladder-bank columns with their pins facing two
spines, the credit macros at each spine's outer (north) end. The placed top, with the
normalizer's fence in the west column, is in [doc/images/top_place.png](doc/images/top_place.png).

## Targets and measured results

Function rows come from `make ci` on a clean checkout of commit a655b54, layout rows
name their run record in [runs/](runs/README.rst) and the commit it was run at.

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 132 | bench `test=workload`, both levels, a655b54 |
| first book after a ladder update | at most 32 cycles | 27 | bench `test=latency`, a655b54 |
| fill visible to credit reads | at most 6 cycles | 4 | bench `test=latency`, a655b54 |
| testbench, 11 runs | all pass | 11 of 11 at both levels | `make bench`, a655b54 |
| testbench time, all runs | under 40 s | 44 s (slice), 45 s (top), machine shared | `make bench`, a655b54 |
| mutants caught, all modules | at least 26 of 30 | 26 of 30 at each level | `make mutants`, a655b54 |
| mutants caught, control logic | at least 14 of 20 | 18 of 20 at each level | `make mutants`, a655b54 |
| RTL lines and branches covered | at least 90% each | 98.8% and 97.5% (top), 99.1% and 98.0% (slice), no exclusion | `make coverage`, a655b54 |
| Murphi models of the credit buffer | no error, every entry retires | 12,529,030 and 6,265,878 states, no error | `make model`, a655b54 |
| equivalence, synthesized and placed netlists | proved at both levels | equivalent, all four proofs | `make eqcheck`, a655b54 |
| four-state reset, scan shift, BIST on the netlists | all pass | all pass at both levels; all 20 chains of the top shift | `make gatesim`, a655b54 |
| slice cells at synthesis | planned 72,000, at most 108,000 | 78,995 (W = 4) | runs/slice_size.rst |
| slice setup slack at placement (SS, 5% OCV, 25 ps) | no worse than about -42 ps | +25.5 ps | `make ci`, a655b54 |
| slice routed: setup SS, hold FF (flow extraction) | met | +8.6 ps, +6.7 ps, no router marker | runs/slice_route.rst |
| slice clock insertion (SS / FF) | 280 ps of the 650 ps | 279.6 / 176.0 ps, spread 27 ps | runs/slice_route.rst |
| slice utilization | 63% | 63% placed, 65% routed | runs/slice_route.rst |
| SLVT share | at most 25% of cells | slice 18.8% placed (a655b54), 24.0% routed (runs/slice_route.rst); top 0% (2238f81) | `flow/check_layout.py` |
| channels between slices | at most 12 um | 12.0 um | `make ci` (top-layout), a655b54 |
| slice full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (setup +18.3 ps SS, hold +8.1 ps FF, 108.7 mW); ir and gatesim miss, both listed | runs/slice_route.rst, 94323f6 |
| top setup slack at placement | no worse than about -42 ps | -137.1 ps, TNS -4.0 ns (-189.3 ps, TNS -2.5 ns in run 21 on the older slice abstract) | `make ci`, a655b54; runs/top_place.rst |
| top scan chains | 20 chains, never mixing clocks | 20 chains, every flop on one, all shift through | `make gatesim-scan`, a655b54 |
| top clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | stock tree trial: 800 to 1144 ps at the top alone, 344 ps of skew | runs/top_route.rst |
| middle-channel congestion (DR12) | fits in one beat | busiest cut at 94% of free tracks; the trial's global route did not converge | runs/top_route.rst |
| top static drop at workload power (DR8) | 1.9% of the supply | 1.62% VDD, 1.65% VSS at an estimated 1.23 W, on the first placement | runs/top_grid_dr8.rst |
| early sign-off (constraints and taps) | no failure | both levels | `make flow-ci`, a655b54 |

## Status

The specification, interface manual and design review are in [doc/](doc/spec.rst). The whole
RTL exists at full size (PROVIDERS_PER_CYCLE = 4) and passes the testbench at both levels
through the sign-off command, with the mutant and coverage bars met. Both levels are
synthesized and placed at full size in CI, with scan chains stitched at both levels, and the
netlists are proved equal to the RTL and simulated at gate level. The slice is routed to GDS,
with its hand-off views and a full sign-off run.

Nothing is signed off. Open:

- The slice's full sign-off misses two checks. Its static drop is 1.50% (VDD) and 1.54% (VSS)
  against its share of 0.5%, worst at the credit SRAMs, which the sparse straps over the spines
  feed. Its gate-level runs fail because a check of the broadcast in the top's RTL fires on the
  random start before the bench's reset reaches it.
- The top's placed timing misses by 137 ps (189 ps on the older slice abstract): the book chains' ready, the fill
  port's skid and the configuration unit's rate read (runs/top_place.rst). Each needs a change in
  the RTL or the floorplan.
- The top's clock tree: the planned trunk and H-tree from the northwest corner with boundary
  registers on matched taps (DR9) is not built; the stock tree missed both bounds.
- The top does not route: its first global route did not converge, and the middle channel is
  near full (DR12 open again; the two-beat broadcast is not adopted).
- The top's GDS, full sign-off, flat timing on the final layouts, the peak-power record and the
  static IR at 1.25 times that power on both levels have not run. `make signoff` holds the
  steps; it stops at the top's routing today.
- The testbench's 11 runs take 44 to 45 s together on the shared machine, over the 40 s aimed at.
- RTL freeze is not declared: the top's remaining timing misses call for RTL changes.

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
