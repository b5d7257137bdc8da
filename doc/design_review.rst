=============
Design review
=============

The plan was reviewed before design work, and every finding below was shown with a concrete failing case. Findings DR1 to DR12 come from the review of the plan, R2-1 to R2-4 from the second review, and R3-1 to R3-10 from a review of the grid and clock changes of the closure runs against the requirements, made before the top was built on them. R4-1 to R4-4 come from defect reports on the laid-out design and on the project's own sign-off scripts. Each fix is part of doc/spec.rst and doc/interface.rst. Bench runs are named by their plusargs, and run records are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 16 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - DR1
     - serious
     - With a 20-bit notional and 28 bits of credit, a level worth 3,000,000 USD was carried as 1,048,575 and passed for a taker with 2,000,000 of credit. A fill larger than the remaining credit wrapped it to nearly 2^28, after which every level passed.
     - An all-ones notional code is dropped for every taker. Fills and loads stop the credit at zero.
     - bench run test=screen
     - passes on the RTL at both levels
   * - DR2
     - serious
     - After a core reset the rate table was empty. An update normalized at rate 0 got notional 0 and passed every taker's screen until its provider quoted again.
     - Each rate has a valid bit, cleared by core reset. An update of a pair with no valid rate gets the all-ones code and is dropped.
     - bench run test=norate
     - passes on the RTL at both levels
   * - DR3
     - serious
     - Credit buffer entries retired only on a rebuild read. Loading 32 entries before the feed started filled all 16 entries, and the 17th AHB write held ``hreadyout`` low for ever. A lone AHB credit read never completed, and 16 fills in a quiet market stopped ``fil_ready``. At one fill every 16 cycles into one slice, entries lived about 264 cycles, so 16 entries left no margin.
     - Pending words read themselves and captured words are written in any free bank cycle. A word with both halves loaded is written without a read. The buffer has 24 entries, 4 of them kept for AHB. The Murphi models include runs with no rebuild and check that every entry retires.
     - bench runs test=workload, test=fill_bank and test=random (loads into the entries kept for AHB), Murphi models (Credit buffer, section Model checking)
     - passes on the RTL at both levels
   * - DR4
     - serious
     - With a book FIFO of 4, the four slices of a row offered 8 books every 8 cycles to a port that drains one a cycle. With room checked at issue the interval rose to between 136 and 168 cycles. With room checked late, ``bk0_ready`` low for 6 cycles lost a book.
     - 8 entries, reserved at a taker pair's first read with the books in flight counted.
     - bench runs test=workload (``update_interval`` at most 136), test=stalls and test=latency (reads on schedule through a hold of both book ports)
     - passes on the RTL at both levels
   * - DR5
     - serious
     - The platform's 256x128 model ORs each write into the word and its 128x64 model is empty. The clear left X, updates were ORed into old ladders, and the march read back 1 after writing 0, so every fail flag rose.
     - The SRAM wrappers carry the project's own plain-write models, which sign-off uses as the macro models.
     - bench runs test=bist and test=resets on the RTL and on both netlists
     - passes on the RTL at both levels
   * - DR6
     - serious
     - ``rst_n`` fell just before an edge with ``lad_valid`` high. The ready register, reset synchronously, was still 1, so the transfer completed into logic under reset. The bridge's own synchronizer on ``hresetn`` released one ``hclk`` cycle after the master, so the first AHB access was answered OKAY and lost.
     - The bridge takes ``hresetn`` as a synchronous reset. The first fix for the readies, gating them with an asynchronously asserted synchronizer, was replaced by the fix of R2-2.
     - bench run test=resets
     - passes on the RTL at both levels
   * - DR7
     - serious
     - BIST started during a rebuild took the macros while the sequencer ran. Books of march patterns went out as valid, the pending ladder write was lost, and a dirty credit word was written back into the cleared memory afterwards.
     - The start closes the ports and waits until every pipeline, update register, sequencer, book FIFO and credit buffer is empty. The clear runs after the march, and the ports reopen when it ends.
     - bench run test=bist
     - passes on the RTL at both levels
   * - DR8
     - serious
     - With checkerboard bumps each rail's bumps are 100 um apart. On the thin M9 and M8 of ASAP7 the top's drop was estimated at 1.7% to 2.8% from the macros alone, against a share of 1.4%. Straps under a bump column would have carried both rails.
     - The 2.4% at workload power is shared as 0.5% in the slice and 1.9% in the top. The grid is designed from the bumps in the sign-off's solver: M8 and M9 straps 2 um wide at 1 um spacing, each bump fed on both straps of its rail, an M7 pair over each slice's middle, the slice's M6 supply pins at 5.4 um.
     - runs/top_grid_dr8.rst (first grid), runs/top_grid_signoff.rst (the drop layer by layer in the sign-off's solver, the new grid), the sign-off's ir check at both levels (runs/top_closure.rst)
     - open: the slice's own drop passes in the release build (0.299% and 0.268% against 0.5%). The top's drop check did not run to the end on the release build. On run T's grid the sign-off's solver reads 1.87% (VDD) and 1.97% (VSS) against 1.9%, from 5.10% and 5.38% on run L's (runs/top_grid_signoff.rst).
   * - DR9
     - serious
     - About 870 um of wire from the clock pin to a slice pin cost 300 to 420 ps, and a 250 um slice tree to about 8,000 sinks 250 to 300 ps. A 400/200 split missed the 650 ps cap, and the top's boundary registers sat 200 ps early.
     - An own trunk and H-tree with a BUFx16f every 170 um (the least delay per um at SS), register taps hung from the trunk's end and padded to the slice's insertion, and the slice's tree built for the lowest insertion.
     - runs/top_clock_dr9.rst (runs M to Q), runs/slice_drc_clock.rst (the slice's tree), flat timing and the sign-off's clocks check of the release run (runs/top_closure.rst)
     - open: flat insertion 890.4 ps at SS and 599.4 ps at FF in the release build, against 650 ps, skew across slices 8.4 and 7.2 ps against 120 ps (``make top-flat``). Run L had 948.7 ps. The trunk is at its least delay per um, so the cap needs a clock entry nearer the die's middle (R3-7).
   * - DR10
     - minor
     - The plan called the slices lockstep, but ``bk1_ready`` low holds the south row while the north row runs on.
     - The top tracks each slice's update register and sends an update only when all eight are free.
     - bench run test=stalls
     - passes on the RTL at both levels
   * - DR11
     - note
     - Providers are read in the order c, 8+c, 16+c, 24+c, so arrival order does not give provider order on equal prices.
     - Every merge compares the provider number on equal prices.
     - bench run test=screen
     - passes on the RTL at both levels
   * - DR12
     - risk
     - The M7 power vias in the middle channel may leave about 257 horizontal tracks for about 290 broadcast wires. With a branch register for each column held beside the slice pins, the global route of the placed top overflowed in the channel. Its busiest cut carried 618 nets on 654 free tracks of M2, M4 and M6 (94%, or 126% of the 75% that routing may fill).
     - The broadcast goes in two beats over a 136-bit trunk, at one cycle of first-book latency. The high half waits beside the trunk register in the west column, and each column's branch register is loaded one half a beat.
     - the top's global route, runs/top_congestion_dr12.rst
     - closed: the global route of the two-beat netlist leaves the channel's busiest cut at 308 of 654 free tracks (47%) and no gcell edge short of a track (commit 191229a); routed runs G to L end detailed routing with no violation (runs/top_route.rst)
   * - R2-1
     - serious
     - Every level above about 1.05 million USD (2^20) was dropped for every taker, because its 20-bit notional saturated to all ones, which the screen treats as unpriced.
     - The notional is carried as a 16-bit mantissa and a 4-bit exponent, rounded up. All ones now means only that the pair has no valid rate.
     - bench run test=screen
     - passes on the RTL at both levels
   * - R2-2
     - serious
     - The core reset synchronizer was asserted asynchronously, so ``lad_ready`` and ``fil_ready`` could fall at any moment after ``rst_n``, inside the setup window of the neighbour's register.
     - Both edges of ``rst_n`` are synchronized by plain flops. The readies come from registers that are cleared from the synchronizer's output, one edge before the core reset reaches the logic.
     - bench run test=resets
     - passes on the RTL at both levels
   * - R2-3
     - serious
     - AHB credit accesses stayed open while BIST owned the credit macros, so a load could be lost in the march and a read could return march data.
     - CREDIT accesses get ERROR from BIST start until the final clear ends. Accesses accepted before the start finish before the march.
     - bench runs test=ahb and test=bist
     - passes on the RTL at both levels
   * - R2-4
     - serious
     - A bid quoted at 2 under a markup of 5 wrapped to 16,777,213 in 24-bit arithmetic and would have led every book; an ask near the top of the range would wrap to almost zero.
     - The marked-up price saturates: a bid is floored at 0 and an ask capped at 2^24 - 1, so such a level ranks last on its side. The reference model applies the same rule.
     - bench run test=cases (case screen_limits: bids under the largest markup, asks at the top of the range)
     - passes on the RTL at both levels; the rule stood in the specification before the review
   * - R3-1
     - serious
     - The top's grid, rebuilt for the sign-off's drop solver, still read 1.87% (VDD) and 1.97% (VSS) against 1.9% on the whole design in that solver, and 2.862% and 3.011% against 3% at 1.25 times with the slice's drop added.
     - M8 and M9 at the widest strap and least spacing the rules allow, an M7 pair over each slice's middle and a flanking pair, and the slice's M6 supply pins at 5.4 um. The top's sign-off judges the routed design.
     - runs/top_grid_signoff.rst; the top's sign-off of run T (runs/top_closure.rst)
     - open: the top's ir check did not end on the release build; VSS stands 0.07 points over in the grid solve
   * - R3-2
     - serious
     - The grid is shaped around the solver's feed of each slice, one node at the middle of each M6 supply pin: the pair over the middle took VDD from 3.65% to 2.29%, and halving the pin pitch gained 0.43 and 0.65 points only because each node carries half the current. No solve spreads a slice's draw over its pins.
     - None in this design: the sign-off's solver is the reference, and the model is recorded with the grid. A solve with each slice's current spread by its own power map was not run.
     - runs/top_grid_signoff.rst
     - open: no solve with the slices' draw spread
   * - R3-3
     - serious
     - A 16 um bump pad covers M9 straps of both rails (a VDD pad spans VSS straps 0.5 to 2.5 um and 3.75 to 5.75 um from its centre), so a pad drawn on M9 would short the rails.
     - The pad's connection above M9 contacts only the two straps of its own rail, at -1.5 and +4.75 um (VDD) or +1.5 and -4.75 um (VSS) from the bump's centre; the drop analysis feeds each bump there. The specification and the integration notes say so.
     - doc/spec.rst (power grid), doc/integration.rst
     - closed in the documents; the package's pad layer is not drawn here
   * - R3-4
     - minor
     - M8 and M9 are at 2 um strap width and 1 um spacing, 64 to 67% of each layer, and about 18 mA enters each VDD bump at 1.25 times peak power. The kit gives no current-density limit.
     - None, if the rules hold. No current-density limit is assumed, and none is judged.
     - the top's sign-off DRC of run T (sampled windows, runs/top_closure.rst)
     - open: the top's DRC did not end on the release build (31 of 874 windows)
   * - R3-5
     - minor
     - The slice's M6 supply pins at 5.4 um take 12.4% of M6 (6.2% before): wire grew 3.7%, setup before the ECO fell from -1.6 to -6.9 ps, and SLVT rose to 26.7% until the ECO's recovery brought it to 24.0% against 25%.
     - Kept, because the top's drop needs it; the slice's own sign-off judges the cost.
     - runs/slice_drc_clock.rst; the slice's sign-off (runs/top_closure.rst)
     - closed: the slice's sign-off of the release build passes every bar with the pins at 5.4 um (setup +24.0 ps at SS, hold +9.7 ps at FF, drop 0.299% and 0.268%, SLVT 24.0%); its verdict failed only on the stale record
   * - R3-6
     - minor
     - The credit memories' vias are clean only because the memory's GDS is empty: its LEF rails are 96 nm, which M4.W.3 forbids, and each via now has one V4 cut where it had two.
     - flow/check_macro_vias.py fails the slice's final stage on any M4 over the memories that the rules forbid; a real memory's rails must be checked again.
     - runs/slice_drc_clock.rst; the top's sign-off DRC of run T
     - the slice's DRC of the release build passes (84 windows) and ``flow/check_macro_vias.py`` passes 10,104 vias over 12 macros; the top's DRC did not end
   * - R3-7
     - serious
     - The far slices' clock pins lie about 1,028 um of wire from the clock pin at the northwest corner. At the least delay per um (43.5 to 47 ps each 100 um at SS) and the slice's own tree, the insertion cannot fall under about 850 ps against 650 ps.
     - None within this pin plan: a clock entry at the middle of the north edge would cut the path to about 540 um, an interface change.
     - runs/top_clock_dr9.rst; flat timing of run T (runs/top_closure.rst)
     - open: flat insertion 890.4 ps at SS and 599.4 ps at FF in the release run, skew across slices 8.4 and 7.2 ps (``make top-flat``)
   * - R3-8
     - serious
     - The wide trunk was dropped on the sign-off's extraction, which holds one resistance per layer: a 200 um M7 wire reads 2,502 ohm at 0.032 um and 2,504 ohm at 0.16 um, where the router's extraction reads 500.8 ohm at 0.16 um. In silicon such a trunk would be faster.
     - None in this design: the sign-off's extraction is the reference. A trunk held to M6 and M7 on the wide rule was not tried.
     - runs/top_clock_dr9.rst
     - open
   * - R3-9
     - serious
     - The port registers were balanced at SS only: in run Q 0 of 691 were over 41.65 ps from the mean at SS, but 45 at TT and 237 at FF, the input ports' registers on the west taps, reached through 27 to 42 padding buffers.
     - The west taps fed from the trunk as it passes down the west column, with the balance weighed at SS and FF, is not built yet.
     - runs/top_clock_dr9.rst; the top's sign-off clocks item of run T
     - open: not judged on the release build (the top's clocks item did not run)
   * - R3-10
     - minor
     - The taps were balanced for the slice of 311.8 ps; the new slice's tree (273.1 ps) moves the target about 39 ps earlier, and the trunk is never padded, so a late tap would sit behind the slices' registers.
     - The balance reads the slice's insertion from its views, so run T is balanced to the new slice.
     - the balance log and the top's sign-off of run T
     - closed: the release run's routed balance aims at 780.4 ps (slice pins 507.3 ps plus the slice's 273.1 ps), and its taps' register means lie at 772.0 to 807.1 ps
   * - R4-1
     - serious
     - At the end of a passing BIST the status register went from 0x03 to 0x0d in one ``clk`` edge and crossed to ``hclk`` as five separate synchronizers. With the status bits landing 300 ps apart and an ``hclk`` edge between them, one STATUS read returned 0x05 (done, not passed).
     - STATUS crosses as one held word by a four-phase handshake of its own (specification, section Crossings). Its lag is 40 ns.
     - ``make bench-crossing`` (tb/fxagg_status_tb.sv), which fails on the old bridge
     - closed in the RTL; run U is laid out with it
   * - R4-2
     - serious
     - The pending rows for the top's slack and slew were keyed to whole checks, and the routed-slack check waived any negative slack when the slack row was listed, so a hold miss at FF would have passed CI.
     - Rows are keyed to the items that they name, and the routed check waives a miss only by a row of its kind and corner.
     - ``flow/check_route.py`` on run U's routed log with the fast hold edited to -20 ps fails
     - closed
   * - R4-3
     - serious
     - The flat timing and clock insertion check printed its limits and compared none, so ``make signoff`` passed with flat setup at -73.9 ps and an insertion of 890.4 ps.
     - ``flow/check_flat.py`` fails on negative flat slack in any mode and corner, on insertion over 650 ps and on skew over 120 ps, unless signoff/pending lists the miss.
     - ``make top-flat``
     - closed for the check; run U's flat misses stand in signoff/pending
   * - R4-4
     - serious
     - The top's routed repair timed it on the router's own extraction, which reads the top's long nets faster than the sign-off's. Run U's repair stopped at hold +2.3 ps at FF and setup -34.3 ps at SS there; the sign-off read hold -1.2 ps at one end and setup -54.9 ps at 73 ends, and flat timing read the hold of ``fil_ready`` at -3.4 ps.
     - A second ECO (``make top-signoff-eco``) times and repairs the routed top on OpenROAD's extraction with the platform's rules and via resistances, which equals the sign-off's SPEF on run U, in two rounds; the west outputs take 6 ps more of hold in the first ECO for flat timing. The hold rows of signoff/pending are removed.
     - the sign-off slack check and ``make top-flat`` (``flow/check_flat.py``, which fails on run U's flat results without the hold rows)
     - closed for hold in run V: +5.5 ps at FF at sign-off (slack and electrical run) and +6.9 ps in flat timing; setup at SS stays open (-25.5 ps at 16 ends)
