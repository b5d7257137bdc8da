=================
Integration notes
=================

fxagg is a hard block of 944.6 by 453.6 um in ASAP7, with ladder and fill ports on the west edge, book ports on the east edge and AHB-Lite and test pins on the south edge. Its function, floorplan and clocking are given in doc/spec.rst, and its ports and registers in doc/interface.rst.

Clocks
======

======== ========== ================================================ ==============================================
clock    frequency  entry                                            notes
======== ========== ================================================ ==============================================
``clk``  1.2 GHz    northwest corner, from the PLL beside the feed   insertion at most 650 ps, skew at most 120 ps
                    SerDes                                           across slices
``hclk`` 500 MHz    south edge, beside the AHB pins                  asynchronous to ``clk``, reaches only the AHB bridge
shift    100 MHz    both clock ports, each under its own name        in ``shift`` mode only
======== ========== ================================================ ==============================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock. The block has no clock output and generates no clock.

Port timing
===========

Every port is timed against the clock at the block's clock pin. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The handshake signals of a port share its budget, with the ready of the ladder and fill ports and the valid and data of the book ports as outputs.

==================================== ========= ============= =====================================
ports                                clock     delay outside left inside the block, after 25 ps
==================================== ========= ============= =====================================
``lad_valid``, ``lad_data``          ``clk``   375 ps in     433 ps
``lad_ready``                        ``clk``   375 ps out    433 ps
``fil_valid``, ``fil_data``          ``clk``   415 ps in     393 ps
``fil_ready``                        ``clk``   415 ps out    393 ps
``bk*_valid``, ``bk*_data``          ``clk``   335 ps out    473 ps
``bk*_ready``                        ``clk``   335 ps in     473 ps
AHB inputs, ``hresetn``              ``hclk``  1.0 ns in     1.0 ns, less uncertainty
AHB outputs                          ``hclk``  1.0 ns out    1.0 ns, less uncertainty
``scan_in``, ``scan_out``            shift     4 ns          6 ns, less uncertainty
``scan_en``                          shift     4 ns in       6 ns, less uncertainty
==================================== ========= ============= =====================================

The time left inside the block also holds the clock insertion to the port register. The book outputs are the tightest, because their egress registers sit in the east column, farthest from the clock entry. With an insertion of about 350 ps there (an estimate), about 120 ps remain for the clock-to-output delay of the egress register and the wire to the pin. ``rst_n`` is asynchronous and enters a synchronizer, so it has no budget. ``test_mode`` is constant in every mode.

Pins
====

========== ======================================================================
edge       pins
========== ======================================================================
west       ``lad_*``, ``fil_*``, ``clk`` and ``rst_n`` at the northwest corner
east       ``bk0_*`` on the north half, ``bk1_*`` on the south half
south      ``hclk``, ``hresetn``, AHB signals, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
========== ======================================================================

Reset sequencing
================

Hold ``rst_n`` low for at least two ``clk`` cycles and ``hresetn`` low for at least two ``hclk`` cycles, with both clocks running. They can be released in either order, and ``hresetn`` must be released synchronously to ``hclk``. After ``rst_n`` rises the memory clear runs for about 256 ``clk`` cycles, and the block opens its ladder and fill ports when it ends. The feed handler and execution engine may keep their valids high through reset, because no transfer happens while the readies are low.

Either reset can be asserted alone at any time. A core reset alone clears all core state, including ladders, credit, rates and markups, and the AHB bridge answers core-side accesses with ERROR until ``core_up`` rises. The distribution engines must accept ``bk0_valid`` or ``bk1_valid`` falling without a transfer while the core is in reset. A fabric reset alone leaves the core running.

Host sequences
==============

After a core reset, the host must:

#. poll STATUS until ``core_up`` is 1,
#. write RATE for every pair to be priced, because levels of a pair with no valid rate are dropped,
#. write MARKUP for every tier in use, because the markups reset to zero,
#. write CREDIT for every taker and provider that may trade, because the clear leaves every entry disabled with zero credit.

The ladders are empty after reset, so books list only providers that have quoted since.

To run BIST, the host writes CONTROL (bit 0, with bit 1 for a flag check) and polls STATUS until ``bist_busy`` is 0 and ``bist_done`` is 1. ``bist_pass`` then gives the result, and BIST_FAIL of each slice names the failing macros. The start waits until every book of the updates already accepted has been delivered, so both book ports must keep draining. A run takes about 39,200 ``clk`` cycles, the ports' drain before it not counted. After BIST every ladder and credit entry is zero, while rates and markups are kept, so the host must write CREDIT again before trading resumes.

After a fabric reset alone, the host should read back or rewrite the last core-side register that it wrote before the reset, because that write may have been dropped.

Hand-off views
==============

The Makefile builds every view from a clean checkout, for the slice (``fxagg_slice``) and for the top (``fxagg``).

=========== =================================================================
view        contents
=========== =================================================================
GDS         layout of the slice, and of the top with the eight slices merged
LEF         abstract with pins, obstructions and power pins
Liberty     timing model per corner, slow (SS, 0.63 V, 100 C) and fast (FF)
netlist     routed Verilog netlist with scan stitched
SPEF        parasitics per corner
SDC         constraints per mode: ``func``, ``shift``, ``bist``
=========== =================================================================

The SRAM timing views are typical-only with a 10% derate, so block timing that passes through a macro is an estimate.

Power
=====

The block takes VDD and VSS from the package's bump array at 50 um pitch over the whole die, the two rails alternating in a checkerboard. Every bump site over the block must be connected. M8 and M9 over the block carry its power straps only, and no chip-level signal may be routed on them there. The static drop limit is 3% per rail at 1.25 times the peak power of the workload run. The peak power per slice and for the top, and the IR results, are kept in runs/. The macros alone draw about 230 mW (an estimate).
