Gate-level simulation
=====================

The netlists were simulated in four states with no timing. Every flop, latch and macro word
starts unknown, the cells are the kit's Verilog models (RVT models renamed for the LVT and SLVT
cells) and the macros are the project's models. The slice netlist is the placed one, written from
``3_place.odb`` with its scan chains stitched (94,263 cells with 4,218 taps, 13,613 scan flops).
The top is its synthesized netlist (34,099 cells, 11,330 flops, not yet swapped for scan flops)
with the placed slice netlist in all eight places. Every target passed on these netlists.

======================= ====================================================== ============ =========
target                  run                                                    result       time (s)
======================= ====================================================== ============ =========
``gatesim-reset``       slice netlist beside the slice RTL, ``+test=reset``    pass         4.5
\                       top with slice netlists, bench ``+test=resets``        pass         14.1
``gatesim-scan``        slice, both chains                                     pass         3.9 + 19
\                       top with slice netlists, chains 0 to 15                pass         14.4 + 27
``gatesim-bist``        slice netlist beside the slice RTL, ``+test=bist``     pass         20.3
\                       top with slice netlists, bench ``+test=bist``          pass         36.5
``gatesim-faults``      five planted faults, each must be caught               all caught   100
======================= ====================================================== ============ =========

Times are the simulator's wall time on one thread, and for the scan runs the chain trace in
front of it. The make targets took 20 s, 57 s, 57 s and 100 s in that order.

Reset
-----

The slice bench (``tb/gate/slice_gate_tb.sv``) holds ``rst_n`` low for 4 cycles, waits for the
clear, stays idle for 64 cycles, writes the eight markups and then runs 1,500 cycles of updates,
fills, configuration requests and a stalling book port. A second reset of 3 cycles is applied in
the middle of the traffic, followed by 1,500 more cycles, a drain and 200 idle cycles. The RTL
slice runs in the same bench on the same inputs. From the first edge that samples ``rst_n`` low
to the end, every control output must be 0 or 1, ``bk_data`` must be known while ``bk_valid`` is
high and ``cfg_rdata`` while ``cfg_done`` is high, and each netlist output must equal the RTL's
wherever the RTL's is known. ``scan_out`` is left out of the comparison, because the RTL ties it
low.

At the top, ``tb/gate/top_reset_watch.sv`` runs beside the top's bench and watches its design.

===== ============================================================ ===================================
level outputs that must be 0 or 1                                    watched from
===== ============================================================ ===================================
slice ``upd_release``, ``fil_credit``, ``cfg_done``, ``mem_busy``,    first ``clk`` edge with ``rst_n`` low
      ``bist_fail[11:0]``, ``idle``, ``bk_valid``
top   ``lad_ready``, ``fil_ready``, ``bk0_valid``, ``bk1_valid``,     E5 of the first core reset
      the slice controls above in each of the eight slices
top   ``hreadyout``, ``hresp``                                       first ``hclk`` edge with ``hresetn`` low
===== ============================================================ ===================================

::

    traffic: 26 updates, 271 fills, 58 configuration requests (22 reads), 786 books taken
    3999 cycles watched from the first reset edge, 0 with the netlist differing from the RTL
    reset watch: 1 more core resets, 1 more fabric resets; 12270 clk cycles watched with 0 unknown core
      and 0 unknown slice controls, 7866 hclk cycles with 0 unknown AHB controls

Scan shift
----------

``tb/gate/scan_trace.py`` follows each chain from ``scan_in[c]`` through the scan flops (SI in,
QN out) and any buffers and inverters to ``scan_out[c]``, across the hierarchy, and counts flops
and inversions. It fails on a cut, a fork, a loop, a chain that ends on another pin, mixed
clocks, a scan flop on no chain or a flop that is not a scan flop. It writes the harness that
``tb/gate/scan_shift_tb.sv`` includes, with every clock port on the 100 MHz shift clock and
``scan_en`` and ``test_mode`` high. Each chain is fed 128 alternating bits, a walking 1 and a
walking 0 over 64 bits each and pseudo-random bits, 512 bits more than the longest chain. The
first known bit must come out after exactly as many shifts as the chain has flops, and every bit
after it must equal the bit sent, inverted where the chain inverts.

===== ===== ============================= ========== ==============================
chain flops inversions on the path        out        bits checked, wrong
===== ===== ============================= ========== ==============================
0     6,807 7,209 (402 inverters)         inverted   7,319, 0
1     6,806 7,776 (970 inverters)         true       7,319, 0
===== ===== ============================= ========== ==============================

The top run traces the same two chains in each slice as chains 0 to 15 and passes on all 16.
Its own chains 16 to 19 end on tied outputs, so the top run is limited to 0 to 15 by
``GATE_TOP_SCAN_CHAINS``, which must be emptied once the top is stitched.

BIST
----

The slice bench starts a normal march and then a flag check. Both keep ``mem_busy`` high for
39,174 cycles, the figure of the specification, and end with ``bist_fail`` at ``000`` and
``fff``. The netlist equals the RTL in every cycle of both runs. Each of the 12 macros of the
netlist and of the RTL saw exactly the accesses that the march and the clear after it make,
14,336 reads and 24,832 writes on a ladder macro and 6,272 reads and 10,880 writes on a credit
macro. The top's ``+test=bist`` run with the slice netlists passes, with the bench reading every
slice's BIST_FAIL after each run.

Checks seen failing
-------------------

``make gatesim-faults`` plants each fault in a copy of a netlist with ``tb/gate/plant_fault.py``
and passes only if the check then fails.

=============== ============================================================ ==============================================
fault           planted                                                      caught by
=============== ============================================================ ==============================================
``reset_idle``  reset input of the AND5 in front of ``idle`` tied inactive   ``idle is x after reset`` at cycle 1, 7 cycles differing from the RTL
``reset_flags`` reset input of the shared AND2 in front of ``bist_fail[0]``    ``bist_fail[0]`` to ``[10]`` and ``mem_busy`` unknown in all 3,999 cycles
``reset_top``   reset input of the OA33 in front of the top's ``bk0_valid``   ``bk0_valid is x`` at the first cycle watched, while the top's bench passes
``scan_enable`` SE of flop 3,403 of chain 0 tied low                         chain 0 shows x from the first bit on
``scan_cut``    SI of flop 3,403 of chain 1 tied low                         the trace stops: chain 1 is cut after flop 3,403
=============== ============================================================ ==============================================

Open
----

The routed netlists do not exist yet. The targets take them through ``GATE_SLICE_NETLIST`` and
``GATE_TOP_NETLIST``. The runs are zero-delay, so no timing is checked.

With the slices as RTL under the top netlist, or with the RTL top, a four-state run gives
assertion errors on the first three ``clk`` edges. The slices' ``rst_n`` comes from the top's
reset distribution registers, which have no reset and stay unknown until E4, and
``disable iff (!rst_n)`` does not disable on an unknown reset. The RTL top adds the same from its
own assertions. The runs above use the slice netlists, which carry no assertions. The function
is not affected, because the distribution registers are loaded by E4 while ``rst_n`` is held low
(Integration notes, Reset sequencing), but a four-state RTL run exits with these errors.

The macro models read and write nothing on an unknown enable or address, which is kinder than a
real macro, so an unknown that reaches a macro's control pins is seen only where it changes an
output.
