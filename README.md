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

The routed top of run U (below): the eight slices in two rows, the top's logic in the
west column, the margins, the middle channel and the east column, the M7 supply straps drawn and
the power-only M8 and M9 left out. The routed slice is in
[doc/images/slice_route.png](doc/images/slice_route.png).

## Present build: run U

Run U is the layout of the RTL in which STATUS crosses to `hclk` as one held word
(doc/design_review.rst, R4-1), built from the RTL, constraints and flow of commit 029bfc2, which
the later commits leave as they are. The slice came out figure for figure as in release 1.0
(commit c8d817d, runs/top_closure.rst), since its RTL did not change; the top was placed and
routed again. Figures below come from run U (runs/status_crossing.rst) unless the row names
another run. The routed-slack and flat timing checks now fail on any miss that
[signoff/pending](signoff/pending) does not list by its item (R4-2, R4-3).

| level | sign-off of run U | what failed or did not run |
| --- | --- | --- |
| slice `fxagg_slice` | no verdict: the full run was stopped by the out-of-memory killer after lock, size, placement, design, structure, grid, bench (14 of 14), equiv and crossings passed; a second run (`--only`, from 06:42) then passed coverage, lvs, macros, electrical, parasitics, slack (setup +24.0 ps at SS, hold +9.7 ps at FF) and corners | mutants, gatesim, drc, routing, clocks, sdc, constrained, exceptions and goals had not ended at the stop; power, ir and record were not run on run U (all passed on the same layout in release 1.0) |
| top `fxagg` | no verdict: the full run (from 03:30) was stopped by the out-of-memory killer at 06:50 after lock, size, design, structure, equiv, rtl, bench (15 of 15), coverage, gatesim (22 of 22), crossings, mutants, placement, grid, parasitics and corners passed | OPEN lvs (the wells tool row), OPEN electrical (3 slew pins), FAIL slack on hold at FF (-1.2 ps), which its pending file, read at its start, did not list yet and which now stands on its rows, besides the listed setup; DRC (about 476 of 874 windows), clocks, power, ir, routing, levels and record had not ended |

Neither level is signed off. `signoff run --release` was not run at either level, since the
release bars fail on any open item. The hand-off views were not written again for run U
(`make handoff`; release 1.0's are described in doc/integration.rst).

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | sign-off bench, both levels, run U (029bfc2) |
| first book after a ladder update | at most 32 cycles | 31 | sign-off bench, run U (029bfc2) |
| fill visible to credit reads | at most 6 cycles | 5 | sign-off bench, run U (029bfc2) |
| testbench runs | all pass | 14 of 14 (slice), 15 of 15 (top); the status crossing bench passes | sign-off bench, run U (029bfc2); `make bench-crossing` |
| testbench time | under 40 s | 54 s at the slice and 58 s at the top, on a machine shared with the layout runs (the bench check's note); missed | sign-off bench, run U (029bfc2) |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | the top's mutants check passes (2 of 2 items); the slice's not judged on run U (26 of 30 and 18 of 20 in release 1.0) | top sign-off of run U; runs/mutants.rst |
| RTL lines and branches covered | at least 90% each | the top's coverage check passes (3 of 3 items); 99.1% and 98.4% (slice), 99.1% and 98.0% (top) in release 1.0 (c8d817d) | sign-off coverage |
| equivalence to the RTL | proved at both levels | EQUIVALENT: synthesized and final netlists of the top (run U) and of the slice (CI at 8a3b3b3) | `make eqcheck-top`, `make eqcheck-slice`; sign-off equiv, both levels, run U (029bfc2) |
| reset, scan shift, BIST on the final netlists | all pass | pass at the top (run U): all 20 chains shift (125,324 flops), BIST 40,816 cycles, the flag check trips; the top's sign-off gatesim 22 of 22 | `make signoff-top-checks`; sign-off gatesim |
| slice timing (sign-off) | met | setup +24.0 ps at SS, hold +9.7 ps at FF, every mode (release 1.0, c8d817d, the same layout) | slice sign-off |
| slice static drop | at most 0.5% | 0.299% VDD, 0.268% VSS at 108.58 mW (release 1.0, c8d817d, the same layout) | slice sign-off ir; [drop map](doc/images/slice_drop_VDD.png) |
| slice clock | 280 ps of the 650 ps | 282.7 ps latency at SS (sign-off, release 1.0, c8d817d), 273.1 ps mean insertion (flow, run U), skew 32.5 ps | slice sign-off clocks |
| slice cells, utilization | planned 72,000 at synthesis | 78,983 at synthesis, 97,058 placed, 64.95% | slice sign-off |
| SLVT share | at most 25% of cells | slice 24.0%, top 0% of 71,250 | `flow/check_layout.py`, run U (029bfc2) |
| channels between slices | at most 12 um | 12.000 um | `flow/check_layout.py`, run U (029bfc2) |
| slice DRC and LVS | clean | DRC 0 markers judged on 84 of 420 windows, LVS pass, 0 router violations (release 1.0, c8d817d, the same GDS) | slice sign-off |
| top routed (flow extraction) | slack not negative | setup -34.3 ps at SS (TNS -718.3 ps), hold +2.3 ps at FF, 0 router violations | top ECO stage, run U (029bfc2); CI the same |
| top sign-off timing | slack not negative | setup -54.9 ps at SS (73 ends, func and bist), hold -1.2 ps at FF (1 end, every mode); 3 slew pins up to 0.373 ns | top sign-off slack and electrical, run U (029bfc2) |
| top flat timing, both netlists | slack not negative | setup -62.4 ps at SS (func, bist), +108.0 ps at FF; hold +24.2 ps at SS and -3.4 ps at FF (`fil_ready`); shift +4,156.4 ps | `make top-flat` (`flow/check_flat.py`), run U (029bfc2) |
| clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 875.4 ps and 11.6 ps at SS, 595.7 ps and 10.3 ps at FF | `make top-flat`, run U (029bfc2) |
| top sign-off | SIGNOFF PASS | not signed off at either level (above); open items below, each on its pending row | top sign-off |
| peak power | recorded | 108.58 mW a slice (TT, sign-off of release 1.0); the top's own cells not measured since run L (20.21 mW); the block about 889 mW | runs/peak_power.rst |
| drop at 1.25 times peak power, both levels | at most 3% | not judged on run U or release 1.0: the top's power and drop checks did not end; on run T's grid the sign-off's solver read 1.87% VDD and 1.97% VSS at 1.0 times and 2.862% and 3.011% at 1.25 times with the slice's earlier drop added | `make ir-budget-signoff-solver`; runs/peak_power.rst |
| die | 428,482 um2 | 428,481 um2 (944.624 x 453.6 um) | sign-off size |

## Open

Each open item of the top stands in [signoff/pending](signoff/pending) with its figure and cause,
keyed to the sign-off items that it names, or, for a miss of the project's own checks, under a
key without a colon.

- Top setup at SS (`fxagg:slack:setup/func/SS`, `fxagg:slack:setup/bist/SS`): -54.9 ps at 73 of
  35,665 ends in run U (u_reset.core_rst_n[7] into u_config.far_valid[3], and the configuration
  bus, the reset fan-out, the fill and broadcast trunks and the egress behind it), where the
  release build read -28.8 ps at 6 ends. The placement moved with the new netlist; the routed
  repair stopped at -34.3 ps in the flow's extraction, and the 5% derate on about 875 ps of
  clock costs the rest.
- Top hold at FF (`fxagg:slack:hold/func/FF`, `.../shift/FF`, `.../bist/FF`): -1.2 ps at one end,
  u_broadcast.hold_data[49] into u_broadcast.trunk_data[49], read at +2.3 ps or better by the
  flow's extraction.
- Top slew (`fxagg:electrical:slew/*/*`): 3 pins, worst _35903_/A1 at 0.373 ns at SS against
  0.32 ns. The items name no pin, so this row covers every slew item.
- Flat timing (`flat_setup_func_slow`, `flat_setup_bist_slow`, `flat_hold_*_fast`): -62.4 ps at SS
  and -3.4 ps of hold at FF at the output `fil_ready`, in `make top-flat`.
- Clock insertion (`flat_insertion_slow`, DR9): 875.4 ps at SS against 650 ps. The far slices'
  clock pins lie about 1,028 um of wire from the clock pin at the northwest corner, and at the
  least delay per um (a BUFx16f every 170 um) with the slice's own 273 ps the cap can't be met
  from that corner (doc/design_review.rst, R3-7).
- Port registers against the mean clock arrival (`fxagg:clocks`): in run Q 0 of 691 registers
  over 41.65 ps at SS, 45 at TT and 237 at FF; not judged on run U (the clocks check had not
  ended).
- Top static drop (`fxagg:ir`): 1.87% (VDD) and 1.97% (VSS) at 885 mW in the sign-off's solver
  on run T's grid; not judged by the check on run U. The worst point is the middle of
  `u_slice2`, 25 um from the bump columns, where the current runs sideways on M8.
- Wells (`fxagg:lvs:wells`, a tool row, tried again on run U): the check counts the n-wells inside
  the slice cells but none of their taps, and reads 5,328 n-wells without a tap. `flow/check_wells.py`
  stands in and finds all 7,078 n-wells of run U's GDS reaching a tap.
- Records (`fxagg:record`): runs/signoff.csv still holds run L's figures for the top (setup -75.4 ps), since run U's full
  sign-off, started with --record, did not end.
- Sign-off runs on this 47 GB machine: both levels' full runs, side by side with the top's own
  checks, ran out of memory (runs/status_crossing.rst). The top's full run must run alone, and
  takes more than the time left in a session after a rebuild.
- The testbench's runs take 54 s at the slice and 58 s at the top, over the 40 s aimed at, on a
  machine shared with the layout runs.
- Mutants still alive: the top's 13 (the broadcast ignores slice 0's release) and, at release
  1.0, the slice's 4 (the credit port's round-robin order) and 90 (a fill into half 1 of entry 16
  dropped); the others are argued equivalent at the ports (runs/mutants.rst).
- Open review findings: the drop solver's model of a slice's draw (R3-2), a trunk on the wide
  rule (R3-8) and the port registers' balance at TT and FF (R3-9), in doc/design_review.rst.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command (`.ci/run`; 3,021 s on a clean checkout of 8a3b3b3, with both levels' sign-offs running beside it): model tests and cases, the testbench and the status crossing bench, mutants and coverage at both levels through the sign-off command; both levels at full size through detailed routing, the top placed and routed on the routed slice's views; on each placed level the floorplan, slack, macro, grid, SLVT and channel checks and early sign-off, on each routed level the router's violations and opens and setup and hold at both corners; equivalence and gate-level runs of both levels' final netlists. A negative routed slack fails unless signoff/pending lists it for that kind and corner, by a sign-off row such as `fxagg:slack:setup/func/SS` or an own row `route_KIND_LEVEL_CORNER`. |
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
