=================
Integration notes
=================

fxagg is a hard block of 944.624 by 453.6 um in ASAP7, fed from the package's bump array over its whole area. It holds eight copies of the hardened slice ``fxagg_slice`` (208.656 by 199.8 um, 12 SRAM macros each) in two rows, with the top's own logic in the west column, the margins, the middle channel and the east column. Ladder and fill ports are on the west edge, book ports on the east edge, and AHB-Lite and test pins on the south edge. Its function, floorplan and clocking are given in the fxagg specification, and its ports, registers and reset behaviour in fxagg interfaces.

Every figure below names the run that made it. No release run has been made yet, so every figure is from run L of the top and the slice it was built on, both built from commit 016382a, and must be replaced from the release run. Both went through the full sign-off at b448bfc, where the slice passed and the top stayed open: its open items are listed in README.md, section Status.

Pins
====

Signal pins are placed by ``flow/top/pins.tcl``, in name order within a group and bus bits in index order. Positions are pin centres along the edge, from the final DEF of run L.

========================= ===== ===== ============================================ =====================================
edge                      layer pins  signals                                      position (um)
========================= ===== ===== ============================================ =====================================
west (x = 0)              M4    194   ``lad_valid``, ``lad_data``, ``lad_ready``   y 183.47 to 276.11, 0.48 um pitch
west                      M4    1     ``rst_n``                                    y 278.12
west                      M4    66    ``fil_valid``, ``fil_data``, ``fil_ready``   y 280.14 to 311.34, 0.48 um pitch
west                      M4    1     ``clk``                                      y 450.59, 3 um below the northwest corner
east (x = 944.624)        M4    226   ``bk0_*``                                    y 238.81 to 441.61
east                      M4    226   ``bk1_*``                                    y 12.01 to 214.81
south (y = 0)             M5    92    ``hclk``, ``hresetn`` and the AHB signals    x 1.98 to 58.00, ``hclk`` at x 11.87
south                     M5    42    ``test_mode``, ``scan_en``, ``scan_in``,     x 61.98 to 103.98
                                      ``scan_out``
========================= ===== ===== ============================================ =====================================

The ladder pins are centred on the middle channel, between the two slice rows. The block routes up to M7, and M8 and M9 carry only its power straps. The LEF abstract obstructs every layer over the whole block, so no chip-level wire may cross it on any layer.

Clocks
======

======== ========== ================================================= ==============================================
clock    frequency  entry                                             notes
======== ========== ================================================= ==============================================
``clk``  1.2 GHz    west edge at the northwest corner, from the PLL   insertion at most 650 ps (not met, below), skew
                    beside the feed SerDes                            at most 120 ps across slices
``hclk`` 500 MHz    south edge, beside the AHB pins                   asynchronous to ``clk``, reaches only the AHB bridge
shift    100 MHz    both clock ports, each under its own name         in ``shift`` mode only
======== ========== ================================================= ==============================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock. The block has no clock output and generates no clock. Inside the block ``clk`` runs on a trunk and H-tree to the eight slice clock pins, and the top's registers hang from taps padded to the slices' own insertion, so that the registers on both sides of a slice port see the same edge.

The port budgets below count from the mean clock arrival at the top's registers, so a neighbour's register must be clocked at that arrival to see the full budget. A neighbour clocked earlier or later by some amount gains or loses that amount on one side of the port. The arrivals are counted from an ideal edge at the ``clk`` pin, so the chip's own driver adds its delay. ``make handoff`` wrote them for run L (``clock_CORNER.rpt`` of the top):

=============================================== ============================ ============================ ============================
registers, mean arrival (range), ps             SS                           TT                           FF
=============================================== ============================ ============================ ============================
ladder port registers (194)                     737.4 (735.8 to 783.5)       547.6 (546.2 to 577.4)       437.5 (436.0 to 456.1)
fill port registers (43)                        703.8 (699.3 to 782.2)       518.6 (515.1 to 576.2)       410.7 (407.8 to 454.9)
``bk0`` port registers (229)                    794.5 (662.7 to 797.1)       619.3 (521.4 to 621.3)       520.0 (436.9 to 522.7)
``bk1`` port registers (229)                    795.4 (664.4 to 798.8)       620.1 (527.6 to 622.5)       521.0 (448.7 to 523.7)
all of the top's registers on ``clk`` (16,289)  793.3 (699.3 to 875.7)       601.2 (515.1 to 668.5)       490.5 (407.8 to 556.2)
slice clock pins, ``u_slice0`` to ``u_slice7``  493.6 to 505.4               392.4 to 403.8               334.8 to 345.4
AHB port registers on ``hclk`` (90)             197.3 (195.5 to 199.7)       154.7 (152.8 to 156.8)       130.5 (128.2 to 132.9)
=============================================== ============================ ============================ ============================

The slice adds its own insertion behind its clock pin: 311.8 ps at SS, 243.9 ps at TT and 204.7 ps at FF on average, with 40 to 43 ps from first to last register (the slice's ``clock_CORNER.rpt``). Flat timing of run L over both levels' final netlists and parasitics (``make top-flat``, runs/top_route.rst, section Own checks of run L) puts the latest register at 948.7 ps at SS and 626.3 ps at FF, with the slices' mean arrivals within 12.8 and 11.6 ps of each other. The insertion cap of 650 ps is therefore not met at SS.

The ladder and fill port registers are clocked 56 and 90 ps before the mean at SS (53 and 80 ps at FF). Their inputs lose that much of the time left inside, and ``lad_ready`` and ``fil_ready`` reach a neighbour clocked at the mean that much early, which it must absorb as hold margin. Run L's flat timing misses hold at four output ports by up to 49.8 ps at FF, and its sign-off finds 233 of the 691 registers on port paths more than 41.65 ps from the mean at SS (runs/top_route.rst).

Port timing
===========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF, in every mode and at every corner. The budgets are limits of the specification (``signoff/fxagg.limits.toml``), and each delay counts from the mean clock arrival at the block's registers (Clocks, above). The handshake signals of a port share its budget.

==================================== ========= ================ ===========================
ports                                clock     delay outside    left inside, after 25 ps
==================================== ========= ================ ===========================
``lad_valid``, ``lad_data``          ``clk``   375 ps in        433 ps
``lad_ready``                        ``clk``   375 ps out       433 ps
``fil_valid``, ``fil_data``          ``clk``   415 ps in        393 ps
``fil_ready``                        ``clk``   415 ps out       393 ps
``bk*_valid``, ``bk*_data``          ``clk``   335 ps out       473 ps
``bk*_ready``                        ``clk``   335 ps in        473 ps
AHB inputs, ``hresetn``              ``hclk``  1.0 ns in        975 ps
AHB outputs                          ``hclk``  1.0 ns out       975 ps
every port in ``shift``              shift     4.0 ns           5.975 ns
==================================== ========= ================ ===========================

``rst_n`` enters a two-flop synchronizer. Its paths are bounded by one core period (833 ps) and have no hold check. In ``func`` and ``bist`` the test pins take 333 ps (40% of the period) on ``clk``, and ``scan_in[19]`` and ``scan_out[19]`` on ``hclk``. The setup paths from ``scan_in`` and to ``scan_out`` are false there, because ``scan_en`` is held at 0, and their hold checks stay. ``test_mode`` and ``scan_en`` are held constant by case analysis in every mode.

Power
=====

The block runs from one supply, VDD at 0.7 V with VSS, and draws it only through the bump array. The package must connect every bump site over the block.

=========================== ==============================================================================
item                        value
=========================== ==============================================================================
bump array                  19 columns by 9 rows at 50 um pitch, centred on the die, the first bump at
                            (22.312, 26.8) um
pads                        16 um, landing on M9
assignment                  checkerboard: bump (i, j) is VDD when i + j is even, 86 VDD and 85 VSS bumps
M9 (vertical), M8           1.6 um straps, one VDD and one VSS strap 2.0 um either side of every bump line
(horizontal)                (VDD on the low side), and five more pairs between neighbouring lines, 8.33 um
                            pitch per rail
M7                          0.544 um straps at 5.4 um pitch, crossing every slice onto its M6 supply pins
M1, M2                      cell rails
=========================== ==============================================================================

The bump array is generated by ``flow/top/pdn.tcl``, and ``signoff/fxagg.bumps.toml`` lists its landing points. The LEF's VDD and VSS pins are only the ends of the M7 to M9 straps at the die's edges, and the block must not be fed through them.

The package must supply the peak power of the sustained workload: 885.4 mW in run L (eight slices at 108.15 mW, about two thirds of it in their macros, and 20.21 mW in the top's own cells), about 1.26 A at 0.7 V, and 1,106.8 mW (1.58 A, about 18 mA a VDD bump) at 1.25 times that power, where the static drop limit applies (runs/peak_power.rst). The limit is 3% per rail from the bumps to the cells, with the bumps taken as ideal sources, so the package's own drop is not part of it. At 1.25 times run L's power the router's drop solver finds 1.965% (VDD) and 2.009% (VSS), and the sign-off's solver finds 6.969% and 7.308% on the same layout. The sign-off's figure counts, and it is open.

Resets
======

Either reset can be asserted alone at any time, and the two can be released in either order. Hold ``rst_n`` low for at least two ``clk`` cycles and ``hresetn`` low for at least two ``hclk`` cycles, with both clocks running, and release ``hresetn`` synchronously to ``hclk``.

A core reset alone clears all core state, including ladders, credit, rates and markups. After ``rst_n`` rises the memory clear runs for about 256 ``clk`` cycles, and the block opens its ladder and fill ports when it ends. Meanwhile the AHB bridge answers core-side accesses with ERROR until ``core_up`` rises. The feed handler and execution engine may keep their valids high through reset, because no transfer happens while the readies are low. The distribution engines must accept ``bk0_valid`` or ``bk1_valid`` falling without a transfer while the core is in reset.

A fabric reset alone leaves the core running. A core-side request in flight may be dropped, so after it the host should read back or rewrite the last core-side register that it wrote. The cycle-by-cycle behaviour of both resets is given in fxagg interfaces, section Resets.

Host sequences
==============

After a core reset, the host must:

#. poll STATUS until ``core_up`` is 1,
#. write RATE for every pair to be priced, because levels of a pair with no valid rate are dropped,
#. write MARKUP for every tier in use, because the markups reset to zero,
#. write CREDIT for every taker and provider that may trade, because the clear leaves every entry disabled with zero credit.

The ladders are empty after reset, so books list only providers that have quoted since.

Test
====

Scan test is run with ``test_mode`` at 1, which also bypasses the core reset synchronizer so that ``rst_n`` acts as an ordinary input on ``clk``. ``scan_en`` at 1 selects shift and enables every clock gate. Both clock ports carry the 100 MHz shift clock. There are 20 chains with 125,314 flops in all (run L, ``make gatesim-scan``), none mixing clocks:

=============== ========== ================ ==================================================
chain           clock      flops            flops of
=============== ========== ================ ==================================================
``2s``          ``clk``    6,807            slice ``s`` (0 to 7), its chain 0
``2s + 1``      ``clk``    6,806            slice ``s``, its chain 1
16              ``clk``    2,275            the top's north margin
17              ``clk``    12,240           the top's south margin
18              ``clk``    1,774            the top's west and east columns and middle channel
19              ``hclk``   121              the top's ``hclk`` registers
=============== ========== ================ ==================================================

The top's chain lengths are those of the stitch in run L's placement. Chain 17 is the longest, so a full load takes 12,240 shift cycles (122.4 us at 100 MHz). The kit's scan flop has only an inverted output, so a chain's output may be the inverse of its input: the slice's chain 0 inverts and its chain 1 does not (runs/gatesim.rst), and the chain trace of ``make gatesim-scan`` gives each chain's parity.

The memories are tested by BIST, run from the host over AHB in functional mode:

#. write CONTROL (``0x0004``) with bit 0 set, and bit 1 as well for a flag check, which must end with every flag set,
#. poll STATUS (``0x0008``) until ``bist_busy`` (bit 1) is 0 and ``bist_done`` (bit 2) is 1,
#. read ``bist_pass`` (bit 3), and on a failure read BIST_FAIL of each slice (``0x0040 + 4s``), whose bit ``2b + h`` flags ladder macro ``h`` of bank ``b`` and bit ``8 + b`` credit bank ``b``.

The start waits until every book of the updates already accepted has been delivered, so both book ports must keep draining. A run takes 39,174 ``clk`` cycles after that (runs/gatesim.rst), about 32.6 us. CREDIT accesses get ERROR until it ends. After BIST every ladder and credit entry is zero, while rates and markups are kept, so the host must write CREDIT again before trading resumes.

Hand-off views
==============

``make handoff`` writes the views of both levels from the final databases of the sign-off build (``make signoff``) into ``build/handoff/fxagg_slice`` and ``build/handoff/fxagg``. ``HANDOFF_SLICE``, ``HANDOFF_SLICE_VIEWS`` and ``HANDOFF_TOP`` point it at another build. Corners are named ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.7 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C).

=========== ========================================== ===================================================================
view        files                                      how it is made
=========== ========================================== ===================================================================
GDS         ``fxagg_slice.gds``, ``fxagg.gds``         the final GDS of each level, copied; the top's holds the slice's
                                                       layout
LEF         ``fxagg_slice.lef``                        copied from the slice views that the top was built and signed
                                                       off on
\           ``fxagg.lef``                              abstract of the final top, written in the slow corner's session
Liberty     ``fxagg_slice_CORNER.lib``                 copied from the slice views, as the LEF
\           ``fxagg_CORNER.lib``                       timing model of the final top in ``func``, one corner a session
                                                       with only that corner's libraries and the slice's view of that
                                                       corner, on the flow's final extraction, with the clock tree built
                                                       and without the ports' driving cell
netlist     ``fxagg_slice.v``, ``fxagg.v``             the final netlists, copied; the top's holds eight instances of
                                                       ``fxagg_slice``
SPEF        ``DESIGN_CORNER.spef``                     one extraction of the final database with the kit's rule set,
                                                       written under each corner's name
SDC         ``DESIGN_func.sdc``, ``_shift.sdc``,       each mode's constraints as sign-off reads them, on the final
            ``_bist.sdc``                              database with its slow extraction and the clock tree built,
                                                       written out flat
clock       ``clock_CORNER.rpt``                       the slice's copied from its views; the top's written with its
                                                       Liberty (Clocks, above)
manifest    ``manifest.sha256``                        the digest of every file, for a copied file that of its source
=========== ========================================== ===================================================================

No view has been released yet. On run L's results ``make handoff`` wrote every file above and read it back in 288 s on 2 threads (about 75 s for the views, the rest for the read-back), with at most 3.1 GB, on a machine that other jobs kept busy.

Note the following about the views:

- The kit has one set of extraction rules, so the three SPEF files of a level are equal.
- The SDC files carry no ``set_units``: times are in ps and loads in fF, the kit's units. Their port delays name a reference register, which is the slow corner's choice. Sign-off chooses one again at every corner.
- The top's Liberty times the slices by their views, as the top's sign-off does. It leaves out the exceptions given with ``-to``, among them the false setup paths to ``scan_out`` in ``func`` and the bounds between ``clk`` and ``hclk``, so those paths are timed as ordinary ones.
- The SRAM macros have typical timing views only, with a 10% derate, and no layout in the kit: their cells in both GDS files are empty, so the GDS is not complete for manufacture.
- ``make handoff`` checks each file: the copies against their sources' digests, the slice's views once more against the folder that the top's sign-off reads, every file for size, each GDS for its top cell (and the top's for the slice's layout), and the LEF, Liberty, netlists, SPEF and the top's SDC in one OpenROAD session, with the top linked over the slice's netlist and the slice's SPEF read into one copy. The slice's SDC files are not read back.

Open items
==========

The items that keep the top from sign-off (timing, slews, port-register skew, static drop, DRC inside the credit memories and the wells item) are listed in README.md, section Status, each with its row in ``signoff/pending``.
