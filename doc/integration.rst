=================
Integration notes
=================

fxagg is a hard block of 944.624 by 453.6 um in ASAP7, fed from the package's bump array over its whole area. It holds eight copies of the hardened slice ``fxagg_slice`` (208.656 by 199.8 um, 12 SRAM macros each) in two rows, with the top's own logic in the west column, the margins, the middle channel and the east column. Ladder and fill ports are on the west edge, book ports on the east edge, and AHB-Lite and test pins on the south edge. Its function, floorplan and clocking are given in the fxagg specification, and its ports, registers and reset behaviour in fxagg interfaces.

Every figure below is from the release build of 1.0 (``make signoff`` of a clean checkout; README.md, section Release 1.0) unless it names another run. The open items are listed at the end and in README.md, section Open.

Pins
====

Signal pins are placed by ``flow/top/pins.tcl``, in name order within a group and bus bits in index order. Positions are pin centres along the edge, from the final DEF of the release build (the same as run L's).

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

The port budgets below count from the mean clock arrival at the top's registers, so a neighbour's register must be clocked at that arrival to see the full budget. A neighbour clocked earlier or later by some amount gains or loses that amount on one side of the port. The arrivals are counted from an ideal edge at the ``clk`` pin, so the chip's own driver adds its delay. ``make handoff`` wrote them for the release build on the flow's extraction (``clock_CORNER.rpt`` of the top):

=============================================== ============================ ============================ ============================
registers, mean arrival (range), ps             SS                           TT                           FF
=============================================== ============================ ============================ ============================
ladder port registers (194)                     713.1 (711.8 to 728.1)       529.5 (528.4 to 539.2)       422.5 (421.2 to 428.0)
fill port registers (43)                        714.4 (712.8 to 728.0)       526.5 (525.0 to 539.0)       416.8 (415.3 to 427.8)
``bk0`` port registers (229)                    713.8 (582.5 to 717.5)       569.1 (474.7 to 574.7)       484.8 (411.2 to 490.6)
``bk1`` port registers (229)                    714.5 (583.7 to 718.0)       570.3 (476.3 to 575.4)       486.4 (412.9 to 491.7)
all of the top's registers on ``clk`` (16,289)  723.6 (705.6 to 821.9)       564.8 (521.1 to 652.8)       472.4 (410.6 to 556.3)
slice clock pins, ``u_slice0`` to ``u_slice7``  459.2 to 467.0               378.4 to 385.5              330.8 to 337.5
AHB port registers on ``hclk`` (90)             206.1 (198.4 to 211.0)       159.2 (153.4 to 162.9)       132.7 (128.1 to 136.2)
=============================================== ============================ ============================ ============================

The slice adds its own insertion behind its clock pin: 273.1 ps at SS, 206.8 ps at TT and 169.7 ps at FF on average, with 27 to 34 ps from first to last register (the slice's ``clock_CORNER.rpt``). Flat timing over both levels' final netlists and parasitics (``make top-flat`` in the release run) puts the latest register at 890.4 ps at SS and 599.4 ps at FF, with the slices' mean arrivals within 8.4 and 7.2 ps of each other. The insertion cap of 650 ps is therefore not met at SS; it cannot be met from a clock pin at the northwest corner (doc/design_review.rst, R3-7).

The taps are balanced at SS, where the port registers lie within 11 ps of the top's mean. At TT and FF the ladder and fill registers come 35 to 56 ps before the mean, because the padding buffers of the west column's taps shrink faster than the wires from SS to FF; ``lad_ready`` and ``fil_ready`` then reach a neighbour clocked at the mean that much early, which it must absorb as hold margin. The sign-off's clocks item of the release run is in the README.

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
pads                        16 um; each pad's connection above M9 must contact only its own rail's two
                            straps (VDD at -1.5 and +4.75 um, VSS at +1.5 and -4.75 um from the bump's
                            centre), because straps of both rails run under every pad
assignment                  checkerboard: bump (i, j) is VDD when i + j is even, 86 VDD and 85 VSS bumps
M9 (vertical)               2 um straps at 1 um spacing, eight VDD and VSS pairs per bump pitch, the VDD
                            strap 1.5 um west and the VSS strap 1.5 um east of every bump column
M8 (horizontal)             2 um straps at 1 um spacing, a pair every 6 um
M7                          0.544 um straps, a pair every 5.417 um, one pair over each slice's middle and
                            one more beside it, crossing every slice onto its M6 supply pins (5.4 um pitch)
M1, M2                      cell rails
=========================== ==============================================================================

The bump array is generated by ``flow/top/pdn.tcl``, and ``signoff/fxagg.bumps.toml`` lists its landing points. The LEF's VDD and VSS pins are only the ends of the M7 to M9 straps at the die's edges, and the block must not be fed through them.

The package must supply the peak power of the sustained workload: about 889 mW (eight slices at 108.58 mW in the release build, about two thirds of it in their macros, and 20.21 mW in the top's own cells as measured in run L), about 1.27 A at 0.7 V, and about 1,111 mW (1.59 A, about 18 mA a VDD bump) at 1.25 times that power, where the static drop limit applies (runs/peak_power.rst). The limit is 3% per rail from the bumps to the cells, with the bumps taken as ideal sources, so the package's own drop is not part of it. The sign-off's drop figures of the released layout are in the README; the grid was rebuilt for the sign-off's solver after run L, on which that solver read 6.969% (VDD) and 7.308% (VSS) at 1.25 times (runs/top_grid_signoff.rst).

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

Scan test is run with ``test_mode`` at 1, which also bypasses the core reset synchronizer so that ``rst_n`` acts as an ordinary input on ``clk``. ``scan_en`` at 1 selects shift and enables every clock gate. Both clock ports carry the 100 MHz shift clock. There are 20 chains with 125,314 flops in all (release build, ``make gatesim-scan``), none mixing clocks:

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

The top's chain lengths are those of the stitch in the release build's placement (the same as run L's). Chain 17 is the longest, so a full load takes 12,240 shift cycles (122.4 us at 100 MHz). The kit's scan flop has only an inverted output, so a chain's output may be the inverse of its input: the slice's chain 0 inverts and its chain 1 does not (runs/gatesim.rst), and the chain trace of ``make gatesim-scan`` gives each chain's parity.

The memories are tested by BIST, run from the host over AHB in functional mode:

#. write CONTROL (``0x0004``) with bit 0 set, and bit 1 as well for a flag check, which must end with every flag set,
#. poll STATUS (``0x0008``) until ``bist_busy`` (bit 1) is 0 and ``bist_done`` (bit 2) is 1,
#. read ``bist_pass`` (bit 3), and on a failure read BIST_FAIL of each slice (``0x0040 + 4s``), whose bit ``2b + h`` flags ladder macro ``h`` of bank ``b`` and bit ``8 + b`` credit bank ``b``.

The start waits until every book of the updates already accepted has been delivered, so both book ports must keep draining. The run ends and the ladder and fill ports reopen about 32.7 us after that (fxagg interfaces, section BIST). CREDIT accesses get ERROR until then. After BIST every ladder and credit entry is zero, while rates and markups are kept, so the host must write CREDIT again before trading resumes.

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

The released views are those that ``make handoff`` wrote from the release build (README.md, section Release 1.0): it wrote every file above and read it back in 503 s on 2 threads, beside the sign-off runs (``handoff check: read 8 LEF, 6 views' Liberty, both netlists linked, 3 + 3 SPEF, 3 SDC``).

Note the following about the views:

- The kit has one set of extraction rules, so the three SPEF files of a level are equal.
- The SDC files carry no ``set_units``: times are in ps and loads in fF, the kit's units. Their port delays name a reference register, which is the slow corner's choice. Sign-off chooses one again at every corner.
- The top's Liberty times the slices by their views, as the top's sign-off does. It leaves out the exceptions given with ``-to``, among them the false setup paths to ``scan_out`` in ``func`` and the bounds between ``clk`` and ``hclk``, so those paths are timed as ordinary ones.
- The SRAM macros have typical timing views only, with a 10% derate, and no layout in the kit: their cells in both GDS files are empty, so the GDS is not complete for manufacture.
- ``make handoff`` checks each file: the copies against their sources' digests, the slice's views once more against the folder that the top's sign-off reads, every file for size, each GDS for its top cell (and the top's for the slice's layout), and the LEF, Liberty, netlists, SPEF and the top's SDC in one OpenROAD session, with the top linked over the slice's netlist and the slice's SPEF read into one copy. The slice's SDC files are not read back.

Open items
==========

The block is not signed off at release 1.0. The items that keep it open are listed in README.md, section Open, and each of the top's stands in ``signoff/pending`` with its figure. For integration they mean the following:

- Setup at SS misses on a few cross-die configuration paths inside the block. The ports' budgets above are met.
- The clock insertion of 890.4 ps at SS (599.4 ps at FF) is over the 650 ps that the chip's clock plan allows, and the chip's own tree must balance against the arrivals in the clock table.
- At TT and FF the ladder and fill port registers are clocked before the mean, and a neighbour must allow for it as hold margin.
- The top's static drop misses its 1.9% share. The package's bumps are taken as ideal sources.
