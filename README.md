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

![placed slice](doc/images/slice_place.png)

The placed slice (208.656 x 199.8 um): four ladder-bank columns with their pins facing two
spines, the credit macros at each spine's outer (north) end. The placed top is in
[doc/images/top_place.png](doc/images/top_place.png).

## Targets and measured results

Figures come from the runs of commit 1c45ee9 (the layout rows from `make ci` on a clean checkout of it), on the RTL unless the row says otherwise. The macro and grid checks that CI runs on each placed level came in after it and were run on that same build. Run records
are in [runs/](runs/README.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | bench `test=workload`, both levels |
| first book after a ladder update | at most 32 cycles | 26 | bench `test=latency` |
| fill visible to credit reads | at most 6 cycles | 3 | bench `test=latency` |
| testbench, 11 runs | all pass | 11 of 11 pass at both levels | `make bench`, commit 705b044 |
| testbench time, all runs | under 40 s | 39.1 s (top), 42.3 s (slice) at a load average of about 12 | `make bench`, commit 705b044 |
| mutants caught, all modules | at least 26 of 30 | 26 of 30 (top), 26 of 30 (slice) | `make mutants`, commit 705b044 |
| mutants caught, control logic | at least 14 of 20 | 18 of 20 (top), 18 of 20 (slice) | `make mutants`, commit 705b044 |
| RTL lines and branches covered | at least 90% each | 98.8% and 97.5% (top), 99.1% and 98.0% (slice), no exclusion | `make coverage`, commit 705b044 |
| Murphi models of the credit buffer | no error, every entry retires | 12.5 M and 6.3 M states, no error | `make model` |
| slice cells at synthesis | planned 72,000, at most 108,000 | 78,995 (W = 4) | runs/slice_size.rst |
| slice utilization | 63% | 63.2% at placement | runs/slice_place.rst |
| slice setup slack at placement (SS, 5% OCV, 25 ps) | no worse than about -42 ps | +24.4 ps | runs/slice_place.rst |
| top setup slack at placement | no worse than about -42 ps | -1412 ps, TNS -502.7 ns | runs/top_place.rst |
| top static drop at workload power | 1.9% of the supply | 1.62% VDD, 1.65% VSS at an estimated 1.23 W | runs/top_grid_dr8.rst |
| middle-channel congestion (DR12) | fits in one beat | busiest cut at 59% of free tracks, no edge over capacity | runs/top_congestion_dr12.rst |
| early sign-off (constraints and taps) | SIGNOFF PARTIAL, no failure | both levels | `make flow-ci` |
| macros and grid on the placed levels | no illegal macro, no unconnected supply | both levels pass | `make slice-legal top-legal` |

## Status

The specification, interface manual and design review are in [doc/](doc/spec.rst). The whole
RTL exists at full size, PROVIDERS_PER_CYCLE = 4, and the testbench passes at both levels
through the sign-off command. Both levels are synthesized and placed at full size from
committed scripts in CI.

Nothing is signed off. Open:

- The top's placed timing misses by 1412 ps, mostly inside the normalizer, whose multipliers the
  placer spreads across the margins, and on the configuration paths across the die
  (runs/top_place.rst). The top has no scan chains yet.
- The testbench's 11 runs take 37 to 43 s of simulation together while the machine is shared,
  around the 40 s aimed at. Half of it is the workload run's 8,192 credit loads, which every entry
  enabled needs, and a fifth the two full BIST marches.
- Not started: clock trees, routing, GDS, full sign-off, flat timing, peak power, IR at both
  levels, gate-level simulation and RTL freeze.

Every miss that the checks see stands in [signoff/pending](signoff/pending) with its figure.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests and cases, the testbench at both levels, the mutants and the line and branch coverage through the sign-off command, both levels synthesized and placed at full size, early sign-off, macro and grid checks of each placed level, and the floorplan and slack checks |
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
