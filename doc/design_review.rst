=============
Design review
=============

The plan was reviewed before design work, and every finding below was shown with a concrete failing case. Findings DR1 to DR12 come from the review of the plan and R2-1 to R2-4 from the second review. Each fix is part of doc/spec.rst and doc/interface.rst. Bench runs are named by their plusargs, and run records are kept in runs/.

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
     - The 2.4% at workload power is shared as 0.5% in the slice and 1.9% in the top. One wide strap per rail runs beside each bump column and row. The grid is tried against the bumps from the first floorplan on.
     - runs/top_grid_dr8.rst (bumps as sources, estimated power at the first placement), then the sign-off IR check at both levels
     - open: the planned straps dropped 10.8% at an estimated 1.23 W; six strap pairs per bump pitch give 1.62% (VDD) and 1.65% (VSS) against 1.9% (runs/top_grid_dr8.rst). At 1.25 times the measured peak power (880 mW, runs/peak_power.rst) the top grid drops 1.43% (VDD) and 1.46% (VSS) to the slices' pins; added to the slice's own drop at 1.25 times (0.68% on each rail, from its full sign-off on the new grid, runs/slice_ir.rst) that is 2.11% and 2.13% against 3% (``make ir-budget``). With straps of their own 0.216 um wide over the credit macros the slice's drop passes in its full sign-off at 8a4e015: 0.42% (VDD) and 0.44% (VSS) against 0.5%, worst at spine cells, and the slice's full sign-off at d1b94e9 passes as a whole (SIGNOFF PASS, 0.425% and 0.442%, runs/slice_ir.rst). On routed run L the block's peak power is 885.4 mW, and at 1.25 times it the top grid to the slices' pins plus the slice's own drop is 1.965% (VDD) and 2.009% (VSS) against 3% (``make ir-budget``, runs/peak_power.rst). The sign-off's own drop check on routed run L, fed from the bumps, misses the top's 1.9%: 5.10% (VDD) and 5.38% (VSS) at the slices' supply points, about four times the project's solve of the same grid in the router's solver (runs/top_route.rst) The top's full sign-off of run L at b448bfc, on the bump array, finds 5.10% (VDD) and 5.38% (VSS) against 1.9% at the middle of a slice. The same grid script in that check's solver (OpenROAD) reads 5.17% and 5.42%, and in the router's solver 1.15% and 1.17%, on the same DEF, loads and resistances: the router's solver, on which the figures above rest, reads about a quarter of the sign-off's. In the sign-off's solver the two-level budget at 1.25 times is 6.97% and 7.31% against 3% (``make ir-budget-signoff-solver``, runs/peak_power.rst); the top grid is not yet sized for the sign-off's figure.
   * - DR9
     - serious
     - About 870 um of wire from the clock pin to a slice pin cost 300 to 420 ps, and a 250 um slice tree to about 8,000 sinks 250 to 300 ps. A 400/200 split missed the 650 ps cap, and the top's boundary registers sat 200 ps early.
     - LVT buffers on double-width M6 and M7 for trunk and H-tree, a split of 350 ps in the top and 280 ps in the slice, and boundary registers clocked from taps matched to the slice's insertion.
     - runs/top_route.rst (the top's own trunk, H-tree and region taps, ``flow/top/clock_tree.tcl`` and ``flow/top/clock_balance.tcl``), then the measurement on the flat clock network at both corners (``flow/flat_timing.tcl``)
     - open: on the flat extracted clock network of routed run L (``make top-flat``, commit 016382a, slice at d1b94e9, runs/top_route.rst) the insertion is 948.7 ps at SS and 626.3 ps at FF against 650, and the skew across slices 12.8 and 11.6 ps against 120 (run G, c9ea680: 971.7 and 631.0 ps, skew 5.3 and 4.3 ps). Since run H the taps are balanced again on the routed, extracted top (``flow/top/clock_rebalance.tcl``), their registers' means at 849 to 866 ps against the slices' 857.6 ps at SS. Double width is not on the width table of M6 and M7; a trunk of the 0.16 um rule was extracted at about the minimum width's resistance (run A), so the trunk runs at the minimum width with double spacing, a BUFx16f every 100 um, at about 45 ps for each 100 um. The slices' pins arrive at about 570 ps and the slice adds 312 ps; the cap needs a faster trunk or a clock entry nearer the middle of the die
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
