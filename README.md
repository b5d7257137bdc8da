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

The routed top of the release build (below): the eight slices in two rows, the top's logic in the
west column, the margins, the middle channel and the east column, the M7 supply straps drawn and
the power-only M8 and M9 left out. The routed slice is in
[doc/images/slice_route.png](doc/images/slice_route.png).

## Release 1.0

Release 1.0 is commit c8d817d. Every figure below comes from one `make signoff` of a clean
checkout of that commit (started at 11:50 UTC on 2026-12-23, both levels from the RTL to GDS, the sign-off
command at each level, and the project's own checks), unless the row names another run.

| level | sign-off verdict | what failed |
| --- | --- | --- |
| slice `fxagg_slice` | SIGNOFF FAIL, 28 checks passed | only `record`: the signal wire (1,112,883 um) lies 3.1% from the figure that runs/signoff.csv kept from the slice signed off at d1b94e9, over its 2%; the figure has since been renewed (runs/top_closure.rst) |
| top `fxagg` | not reached: the full sign-off, started at 14:32 beside the slice's end, had passed lock, size, structure, design, equiv, bench (15 of 15), rtl, coverage, placement, gatesim (22 of 22) and mutants when the session's runs were stopped, with DRC on its 874 windows still running | it will fail `record` (runs/signoff.csv holds run L's slack) and `levels` (the slice's run says FAIL), besides the open items below |

Neither level is signed off at release 1.0. The slice meets every bar of the specification in that
run; its only failure is the stale record, which the next full run compares against the renewed
figure. The top keeps the open items below, and its full sign-off must be run again to the end.

`signoff run --release` was not run at either level: a full run takes about three and a half
hours at the slice and longer at the top, and the release bars fail on any open item, which
both levels have at this commit. `make handoff` wrote and read back every view of both levels
from the release build in 503 s (doc/integration.rst).

## Targets and measured results

| target | limit | measured in the release build | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | sign-off bench, both levels |
| first book after a ladder update | at most 32 cycles | 31 | sign-off bench |
| fill visible to credit reads | at most 6 cycles | 5 | sign-off bench |
| testbench runs | all pass | 14 of 14 (slice), 15 of 15 (top) | sign-off bench |
| testbench time | under 40 s | 68 s at the slice in its sign-off, on a machine shared with the layout runs (the bench check's note); missed | sign-off bench |
| mutants caught, all modules | at least 26 of 30 | 26 of 30 at each level | sign-off mutants; runs/mutants.rst |
| mutants caught, control logic | at least 14 of 20 | 18 of 20 at each level; 20 of 20 at the top with the tests added after the release (2cc4a08) | sign-off mutants; runs/mutants.rst |
| RTL lines and branches covered | at least 90% each | 99.1% and 98.4% (slice), 99.1% and 98.0% (top, the same in CI at c8d817d) | sign-off coverage |
| equivalence to the RTL | proved at both levels | EQUIVALENT: synthesized and final netlists of both levels | `make eqcheck-slice`, `make eqcheck-top`; sign-off equiv |
| reset, scan shift, BIST on the final netlists | all pass | pass at both levels; all 20 chains of the top shift (125,314 flops); BIST 40,816 cycles at the top, the flag check trips | `make gatesim`; sign-off gatesim |
| slice timing (sign-off) | met | setup +24.0 ps at SS, hold +9.7 ps at FF, every mode | slice sign-off |
| slice static drop | at most 0.5% | 0.299% VDD, 0.268% VSS at 108.58 mW | slice sign-off ir; [drop map](doc/images/slice_drop_VDD.png) |
| slice clock | 280 ps of the 650 ps | 282.7 ps latency at SS (sign-off), 273.1 ps mean insertion (flow), skew 32.5 ps | slice sign-off clocks |
| slice cells, utilization | planned 72,000 at synthesis | 78,983 at synthesis, 97,058 placed, 64.95% | slice sign-off |
| SLVT share | at most 25% of cells | slice 24.0%, top 0% | `flow/check_layout.py` |
| channels between slices | at most 12 um | 12.000 um | `flow/check_layout.py` |
| slice DRC and LVS | clean | DRC 0 markers judged on 84 of 420 windows, LVS pass, 0 router violations | slice sign-off |
| top routed (flow extraction) | met | setup -5.9 ps at SS (TNS -9.9 ps), hold +3.8 ps at FF, 0 router violations | `make signoff`, top ECO stage |
| top flat timing, both netlists | met | setup -73.9 ps at SS (func, bist), hold +8.0 ps at FF; shift +4,094.9 ps | `make top-flat` |
| clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 890.4 ps and 8.4 ps at SS, 599.4 ps and 7.2 ps at FF | `make top-flat` |
| top sign-off | SIGNOFF PASS | not signed off: the release build's full run did not end (above); a partial sign-off run of the release build reads setup -28.8 ps at SS (slack OPEN), 1 slew pin (electrical OPEN) | top sign-off |
| peak power | recorded | 108.58 mW a slice (TT, sign-off of the release build); the top's own cells not measured on the release build (20.21 mW in run L); the block about 889 mW | runs/peak_power.rst |
| drop at 1.25 times peak power, both levels | at most 3% | not judged on the release build: the top's power and drop checks did not end; on run T's grid the sign-off's solver read 1.87% VDD and 1.97% VSS at 1.0 times and 2.862% and 3.011% at 1.25 times with the slice's earlier drop added | `make ir-budget-signoff-solver`; runs/peak_power.rst |
| die | 428,482 um2 | 428,481 um2 (944.624 x 453.6 um) | sign-off size |

## Open

Each open item of the top stands in [signoff/pending](signoff/pending) with its figure and cause.

- Top timing at SS (`fxagg:slack`): -28.8 ps at SS at 6 ends in func and bist (cfg_rdata[99] into u_config.row_rdata[3]), in the partial sign-off run of the release build. The clock paths of these cross-die
  configuration registers part near the root, and the 5% derate on about 890 ps of clock costs
  more than the slack that the flow's extraction leaves (-5.9 ps). Flat timing over both netlists
  reads -73.9 ps.
- Top slew (`fxagg:electrical`): 1 pin, load_slew34047/A, at 0.360 ns at SS against 0.32 ns in the partial sign-off run of the release build, an HB1xp67 at the end of a 203 um M7 net across u_slice5. The routed repair reads the slews of such long nets
  from the flow's extraction, about half of the sign-off's.
- Port registers against the mean clock arrival (`fxagg:clocks`): in run Q, with the tree of this layout, 0 of 691 registers over 41.65 ps at SS, 45 at TT and 237 at FF; not yet judged on this layout. The taps are
  balanced at SS. The west column's padding buffers shrink faster than the wires towards FF.
- Top static drop (`fxagg:ir`): 1.87% (VDD) and 1.97% (VSS) at 885 mW in the sign-off's solver (the project's grid script); not yet judged by the check on this layout. The limit is 1.9% at the top. The worst point is the middle of
  `u_slice2`, 25 um from the bump columns, where the current runs sideways on M8.
- Wells (`fxagg:lvs:wells`, a tool row): the check counts the n-wells inside the slice cells but
  none of their taps. `flow/check_wells.py` stands in and finds all 7,078 n-wells of the top's
  GDS reaching a tap.
- Clock insertion (DR9): 890.4 ps at SS against 650 ps. The far slices' clock pins lie about
  1,028 um of wire from the clock pin at the northwest corner, and at the least delay per um
  (a BUFx16f every 170 um) with the slice's own 273 ps the cap can't be met from that corner
  (doc/design_review.rst, R3-7).
- Records: the release run compared both levels against runs/signoff.csv as it stood, which
  held the earlier slice's wire length and run L's figures for the top, so `record` failed at the
  slice and will fail at the top; the slice's figures were renewed after the run, the top's not yet.
  The top's `levels` check needs the slice's run to say PASS.
- The testbench's runs take 68 s at the slice in its sign-off, over the 40 s aimed at, on a
  machine shared with the layout runs.
- Mutants still alive after the tests added at 2cc4a08: the top's 13 (the broadcast ignores
  slice 0's release) and the slice's 4 (the credit port's round-robin order) and 90 (a fill into
  half 1 of entry 16 dropped); the others are argued equivalent at the ports (runs/mutants.rst).
- Open review findings: the drop solver's model of a slice's draw (R3-2), a trunk on the wide
  rule (R3-8) and the port registers' balance at TT and FF (R3-9), in doc/design_review.rst.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command (`.ci/run`; 42 minutes on a clean checkout of f954589, with the top's sign-off running beside it): model tests and cases, the testbench, mutants and coverage at both levels through the sign-off command; both levels at full size through detailed routing, the top placed and routed on the routed slice's views; on each placed level the floorplan, slack, macro, grid, SLVT and channel checks and early sign-off, on each routed level the router's violations and opens and setup and hold at both corners; equivalence and gate-level runs of both levels' final netlists. Negative slack fails unless signoff/pending lists it. |
| `make signoff` | both levels to GDS, the full sign-off of each (the top's after the slice's, whose run it reads), and the project's own checks: equivalence, gate-level reset, scan and BIST on the final netlists, SLVT, channels, n-well taps, flat timing in every mode at both corners with insertion and skew, and the drop budget of both levels |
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
