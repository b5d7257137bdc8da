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

The routed top of run V (below): the eight slices in two rows, the top's logic in the
west column, the margins, the middle channel and the east column, the M7 supply straps drawn and
the power-only M8 and M9 left out. The routed slice is in
[doc/images/slice_route.png](doc/images/slice_route.png).

## Next build: run W

Run W (runs/top_skew_eco.rst) repairs run V's routed top again on OpenROAD's extraction, with
useful skew at the clock-gate enables and late register ends and the cells of long nets over a
slice moved to its edge (commits 282d750 to cd1b40a). On a scratch timing of its final layout on
the sign-off's extraction, setup at SS misses at one end by 8.9 ps, hold at FF is +5.5 ps and no
pin breaks the slew limit. Its full sign-off started at 00:37 UTC on 2026-12-25 from ef8aee2, on a
machine running nothing else, and had not ended when this was written; the tables below are still
run V's.

## Present build: run V

Run V is run U's layout (runs/status_crossing.rst: the RTL in which STATUS crosses to `hclk` as
one held word, doc/design_review.rst R4-1) with the top's routed repair done again: first on the
router's extraction, then twice on OpenROAD's extraction of the routed top, which the sign-off
runs and which reads the top's long nets slower (R4-4). Its layout comes from the RTL and
constraints of 029bfc2 and the flow of 7469107 and ca05ca0 (165fe22 writes the same databases);
the slice, its views and the top's placement and routing up to the repair are run U's, and the
slice is figure for figure the release 1.0 slice (commit c8d817d). Figures below come from run V
(runs/top_signoff_eco.rst) unless the row names another run. The routed-slack and flat timing
checks fail on any miss that [signoff/pending](signoff/pending) does not list by its item (R4-2,
R4-3), and no hold row is listed.

| level | sign-off of run V | what failed or did not run |
| --- | --- | --- |
| slice `fxagg_slice` | **SIGNOFF PASS**: the full run (`-j 4 --record`, 14:44 to 18:57 UTC on 2026-12-24, started at commit b67c112; the later commits change only the top's flow, the documents and the top's pending rows) passed 28 checks, among them slack (setup +24.0 ps at SS, hold +9.7 ps at FF), drc (0 markers on 84 of the 420 windows that it draws), lvs, ir (0.299%), power (108.62 mW), clocks (latency 282.7 ps, skew 32.5 ps), mutants (26 of 30, 18 of 20 in control logic) and goals; levels, faults and record are not applicable (the record was written to runs/signoff.csv) | nothing |
| top `fxagg` | no verdict: the full run (`-j 4 --record`, from 16:13) was stopped by the out-of-memory killer at 18:37, after lock, size, structure, design, rtl, equiv, bench (15 of 15), coverage, gatesim (22 of 22), mutants, crossings (11 of 11) and power passed and lvs ended OPEN on the wells tool row. A run of slack and electrical alone (`--only slack,electrical -j 4`, from 18:50) timed every mode and corner: setup -25.5 ps at SS at 16 of 35,665 ends (-91.7 ps in all), from the input `bk1_ready` to the enable of `u_egress.u_bk1.u_spare_gate`; hold +5.5 ps at FF, no end missing, in func and shift; one slew pin, `_35903_/A1` at 0.373 ns at SS; the run ended SIGNOFF PARTIAL with slack (52 of 54 items) and electrical (10 of 19) open, each failure on its row, and every hold item passed | DRC, clocks, ir, placement, grid, routing, macros, parasitics, sdc, constrained, exceptions, levels, goals and record did not end; the full run needs more than the memory that this machine had beside the slice's run and a CI run, and more time than a session leaves |

The slice is signed off. The top is not. `signoff run --release` was not run at either level;
the top's release bars fail on any open item. The hand-off views were not written again for run
V (`make handoff`; release 1.0's are described in doc/integration.rst).

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| update interval, sustained workload | at most 136 cycles | 131 | sign-off bench, both levels' runs on run V (slice at b67c112, top at ca05ca0) |
| first book after a ladder update | at most 32 cycles | 31 | sign-off bench, both levels' runs on run V (slice at b67c112, top at ca05ca0) |
| fill visible to credit reads | at most 6 cycles | 5 | sign-off bench, both levels' runs on run V (slice at b67c112, top at ca05ca0) |
| testbench runs | all pass | 14 of 14 (slice), 15 of 15 (top); the status crossing bench passes | sign-off bench, both levels' runs on run V (slice at b67c112, top at ca05ca0); `make bench-crossing` |
| testbench time | under 40 s | 74 s at the slice and 81 s at the top, with both levels' sign-offs running side by side (the bench check's note; 54 s and 58 s in run U); missed | sign-off bench, both levels' runs on run V (slice at b67c112, top at ca05ca0) |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | slice 26 of 30 and 18 of 20; the top's mutants check passes (2 of 2 items) | sign-off mutants, both levels' runs on run V (slice at b67c112, top at ca05ca0); runs/mutants.rst |
| RTL lines and branches covered | at least 90% each | the coverage check passes at both levels (3 of 3 items); 99.1% and 98.4% (slice), 99.1% and 98.0% (top) in release 1.0 (c8d817d) | sign-off coverage, both levels' runs on run V (slice at b67c112, top at ca05ca0) |
| equivalence to the RTL | proved at both levels | EQUIVALENT: synthesized and final netlists of the top (run V) and of the slice (CI at 8a3b3b3); sign-off equiv 6 of 6 at both levels | `make eqcheck-top`, `make eqcheck-slice`; sign-off equiv, both levels' runs on run V (slice at b67c112, top at ca05ca0) |
| reset, scan shift, BIST on the final netlists | all pass | pass at the top (run V): all 20 chains shift, BIST ends and the flag check trips; the top's sign-off gatesim 22 of 22 | `make signoff-top-checks`; sign-off gatesim, run V (ca05ca0) |
| slice timing (sign-off) | met | setup +24.0 ps at SS, hold +9.7 ps at FF, every mode; slack 54 of 54 items | slice sign-off, run V (b67c112; the slice of release 1.0) |
| slice static drop | at most 0.5% | 0.299% at 108.62 mW | slice sign-off ir, run V (b67c112); [drop map](doc/images/slice_drop_VDD.png) (release 1.0) |
| slice clock | 280 ps of the 650 ps | 282.7 ps latency at SS, skew 32.5 ps (sign-off); 273.1 ps mean insertion (flow) | slice sign-off clocks, run V (b67c112) |
| slice cells, utilization | planned 72,000 at synthesis | 78,983 at synthesis, 97,058 placed, 64.95% | slice sign-off, run V (b67c112) |
| SLVT share | at most 25% of cells | slice 24.0%, top 0% of 72,654 | `flow/check_layout.py`, run V (ca05ca0) |
| channels between slices | at most 12 um | 12.000 um | `flow/check_layout.py`, run V (ca05ca0) |
| slice DRC and LVS | clean | DRC 0 markers on 84 of 420 windows, LVS pass, 0 router violations | slice sign-off, run V (b67c112) |
| top routed (the router's extraction) | slack not negative | setup -38.3 ps at SS (TNS -916.7 ps), hold +10.6 ps at SS and +7.1 ps at FF, 0 router violations | second ECO's last round, run V (ca05ca0); CI at 165fe22 the same |
| top sign-off timing | slack not negative | setup -25.5 ps at SS at 16 of 35,665 ends, -91.7 ps in all (release 1.0: -28.8 ps at 6 ends, -49.8 ps; run U: -54.9 ps at 73 ends); hold +5.5 ps at FF, no end missing (run U -1.2 ps); one slew pin at 0.373 ns (release 1.0: one at 0.360 ns; run U: three) | top sign-off slack and electrical (`--only`), run V (165fe22) |
| top flat timing, both netlists | slack not negative | setup -83.2 ps at SS (func, bist; the output `fil_ready`, whose hold took 10.3 ps more), +117.4 ps at FF; hold +24.2 ps at SS and +6.9 ps at FF (`fil_ready`); shift +4,154.6 ps | `make top-flat` (`flow/check_flat.py`), run V (ca05ca0) |
| clock insertion and skew across slices (DR9) | at most 650 ps and 120 ps | 875.8 ps and 11.5 ps at SS, 595.9 ps and 10.3 ps at FF | `make top-flat`, run V (ca05ca0) |
| top sign-off | SIGNOFF PASS | the slice is signed off; the top is not (above); open items below, each on its pending row | both levels' sign-off runs, run V (slice at b67c112, top at ca05ca0 and 165fe22) |
| peak power | recorded | 108.62 mW a slice (TT, slice sign-off of run V); the top's power check passed on run V, but its run did not end and wrote no figure; the top's own cells not measured since run L (20.21 mW); the block about 890 mW | slice sign-off power, run V (b67c112); runs/peak_power.rst for run L |
| drop at 1.25 times peak power, both levels | at most 3% | not judged on runs U and V or release 1.0: the top's drop check did not end; on run T's grid the sign-off's solver read 1.87% VDD and 1.97% VSS at 1.0 times and 2.862% and 3.011% at 1.25 times with the slice's earlier drop added | `make ir-budget-signoff-solver` on run T's grid; runs/peak_power.rst |
| die | 428,482 um2 | 428,481 um2 (944.624 x 453.6 um) | sign-off size, run V (ca05ca0) |

## Open

Each open item of the top stands in [signoff/pending](signoff/pending) with its figure and cause,
keyed to the sign-off items that it names, or, for a miss of the project's own checks, under a
key without a colon.

- Top setup at SS (`fxagg:slack:setup/func/SS`, `fxagg:slack:setup/bist/SS`): -25.5 ps at 16 of 35,665 ends
  in run V's sign-off timing, -91.7 ps in all, from the input `bk1_ready` to the enable of
  `u_egress.u_bk1.u_spare_gate`. That is 3.3 ps better than the release build's worst end, but
  ten ends more and 41.9 ps more in all, so the release figures are not all recovered.
  The misses are the enables of clock gates in the egress, the normalizer and the book chains,
  the configuration bus to the far registers and the fill and broadcast trunks; the repair on
  OpenROAD's extraction stopped where, by its estimate, 1% of the period would cost 43% of the
  top's cell area.
- Top slew (`fxagg:electrical:slew/*/*`): one pin, `_35903_/A1` at 0.373 ns at SS against
  0.32 ns, at the end of 220 um of M7 across a slice of the south row, which no repeater can
  split; the release build had one such pin at 0.360 ns. The items name no pin, so this row
  covers every slew item.
- Flat setup (`flat_setup_func_slow`, `flat_setup_bist_slow`): -83.2 ps at SS at the output
  `fil_ready` in `make top-flat`, 21 ps worse than run U, since its path took 10.3 ps more at FF
  to meet flat hold (+6.9 ps). The port's window between the flat budgets is negative under the
  5% derate on about 875 ps of divergent clock.
- Clock insertion (`flat_insertion_slow`, DR9): 875.8 ps at SS against 650 ps. The far slices'
  clock pins lie about 1,028 um of wire from the clock pin at the northwest corner, and at the
  least delay per um (a BUFx16f every 170 um) with the slice's own 273 ps the cap can't be met
  from that corner (doc/design_review.rst, R3-7).
- Port registers against the mean clock arrival (`fxagg:clocks`): in run Q 0 of 691 registers
  over 41.65 ps at SS, 45 at TT and 237 at FF; not judged on runs U and V (the clocks checks did
  not end).
- Top static drop (`fxagg:ir`): 1.87% (VDD) and 1.97% (VSS) at 885 mW in the sign-off's solver
  on run T's grid; not judged by the check on runs U and V. The worst point is the middle of
  `u_slice2`, 25 um from the bump columns, where the current runs sideways on M8.
- Wells (`fxagg:lvs:wells`, a tool row, tried again on run V): the check counts the n-wells
  inside the slice cells but none of their taps, and reads 5,328 n-wells without a tap.
  `flow/check_wells.py` stands in and finds all 7,078 n-wells of run V's GDS reaching a tap.
- Records (`fxagg:record`): runs/signoff.csv holds run L's figures for the top (setup
  -75.4 ps), since run V's full sign-off, started with --record, did not end; the slice's
  figures are run V's.
- The top's full sign-off: run V's was stopped by the out-of-memory killer at 18:37, with its
  Python at 17.5 GB, while the slice's full run and a CI run went beside it
  (runs/top_signoff_eco.rst). It needs the machine to itself and more time than a session
  leaves after a layout change: its DRC alone draws 874 windows.
- The testbench's runs take 74 s at the slice and 81 s at the top in run V's sign-off runs (54 s
  and 58 s in run U), over the 40 s aimed at, on a machine shared with other runs.
- Mutants still alive: the top's 13 (the broadcast ignores slice 0's release) and the slice's 4
  (the credit port's round-robin order); in run V's draws the top's 15, 28 and 29 and the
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
