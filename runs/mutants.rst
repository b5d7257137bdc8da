Mutant survivors
================

The mutants check of the sign-off command left six survivors at the top and six at the slice,
with the bars met at both levels. Two top survivors showed gaps in the testbench and are now
killed by the ``ahb`` run. The rest are argued below, as equivalent at the ports under every
stimulus that the interface manual allows, or as still alive with the reason. The RTL and the
draw (seed 0 at both levels) are unchanged.

Results
-------

========================== ================= =================
figure                     before            after
========================== ================= =================
top, all modules           26 of 30          26 of 30
top, control logic         18 of 20          20 of 20
slice, all modules         26 of 30          26 of 30
slice, control logic       18 of 20          18 of 20
========================== ================= =================

Top survivors
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - mutation
     - verdict
   * - 100
     - ``fxagg_credit_entries.sv:239``, ``capture_hit`` of entry 13 of slice 3 stuck at 1
     - killed by ``test=ahb``
   * - 106
     - ``fxagg_credit_entries.sv:159``, ``lookup_hit != '0`` stuck at 0 in ``admit`` of slice 6
     - killed by ``test=ahb``
   * - 15
     - ``fxagg_reset_ctrl.sv:52``, ``u_reset.seen[7]`` stuck at 1
     - equivalent
   * - 28
     - ``fxagg_clock_gate.sv:8``, test enable of the clock gate of ladder bank 0 of slice 5 stuck at 1
     - equivalent
   * - 29
     - ``fxagg_mem_clear.sv:26``, ``credit_test_ce`` of slice 6 held at 1 outside the start of a clear
     - equivalent
   * - 13
     - ``fxagg_broadcast.sv:47``, ``release_far[0]`` stuck at 1
     - alive, not reached

Mutant 100 turns every half of entry 13 that is not known into a known half of value zero one
cycle after the entry opens, so the pending decrement and the credit of the word are lost. The
``ahb`` run's kept-entries fills reach entry 13 in every slice, but their words held zero
credit, and the floor at zero hid the loss. The first 20 words that the fills of each slice open
are now loaded beforehand and read back after the drain. On the mutant the read of taker 106,
provider 25 returns ``00000000`` against ``c0486947``.

Mutant 106 makes a fill or a credit operation that finds its word in the buffer wait for a free
entry, as if it opened one. Rule 3 of the credit buffer (doc/credit_buffer.rst) limits only the
opening of entries, so a fill to an open word merges however full the buffer is. The run now
opens the 20 entries that fills may hold in each slice and sends 40 more fills to those words.
Only the fill credits' round trip then holds ``fil_ready``, for 5 cycles at most, and the run
fails above 16. On the mutant ``fil_ready`` stays low for 146 cycles in slice 6.

Mutant 15 is equivalent. ``seen`` is cleared while ``own_rst_n`` is low, and the return
registers of ``mem_busy`` are set to 1 by the slices' reset copies, which come from the same
stage as ``own_rst_n``. Every bit of ``busy`` is therefore 1 on the second edge after the core
reset ends, and stays 1 through the clear, so all eight bits of ``seen`` rise together before
``busy`` can fall. ``core_up`` needs the other seven bits as well, and they equal bit 7 in every
cycle in which ``busy`` is zero.

Mutant 28 is equivalent. With the gate always open, ``data`` of the bank reloads in every cycle
instead of only in the cycle after an access. The lanes screen ``data`` only in the cycle after
it loads, aligned with the credit word, and the next edge of the unmutated register loads the
same value. Between accesses the macro holds ``rd_out``, so the extra loads change ``data``
only after a write, and only to the old word, which no lane reads.

Mutant 29 is equivalent. ``credit_test_ce`` then stays high from the start of a clear until the
next start or reset, instead of falling after address 127. During the clear it writes zero to
each credit address a second time. After the clear the test select is low and the macro ignores
the test port. Two cycles remain with the test select high and the march not selected, the last
cycle of a clear and the cycle between the end of a march and the clear after it. In both the
mutant writes zero to address 0, which already holds zero or is cleared next. The only other
difference is the word left on ``rd_out``, which nothing reads before the next functional read.

Mutant 13 lets the top send the next update as soon as slices 1 to 7 have released the last one,
ignoring slice 0. It shows only if slice 0 releases its update register later than every other
slice, by the 8 edges that the release and the next update take through the broadcast. A slice
releases when its rebuild reaches the updated provider in taker pair 0, which waits for two free
book FIFO entries, so all slices keep the same pace unless their FIFOs drain unequally. The
books of the north row share ``bk0``, and each node gives its own slice one book for every ``k``
that it passes from the west, so slice 0 gets its quarter whenever it has books. Its books also
move into the nodes' buffers east of it, so its FIFO drains ahead of those of slices 1 to 3
rather than behind. The ``stalls`` run with seeds 2 to 5 did not kill it. No stimulus was found
that delays slice 0 alone, and none was proved impossible, so the mutant stays a survivor.

Slice survivors
---------------

The slice's bench runs the top with the mutated slice in place of slice 0.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - mutation
     - verdict
   * - 5
     - ``fxagg_mem_test.sv:143``, ``credit_test_we`` stuck at 1
     - equivalent with the project's macro models
   * - 16
     - ``fxagg_mem_clear.sv:22``, ``credit_test_ce`` inverted outside reset
     - equivalent
   * - 26
     - ``fxagg_mbist.sv:145``, credit march starting at background 2
     - equivalent with fault-free macros
   * - 100
     - ``fxagg_mem_test.sv:47``, ``march_start`` no longer waits for the idle phase or the end of the clear
     - equivalent under the interface's rules
   * - 4
     - ``fxagg_credit_port.sv:58``, round robin mask of bank 3 inverted
     - alive, performance only
   * - 90
     - ``fxagg_credit_entries.sv:279``, fills into half 1 of entry 16 dropped
     - alive, not reached

Mutant 5 turns every read of the credit march into a write of the word that the read expects.
The wrapper's model returns the old word in a write cycle and the word written equals the one
stored, so the compare and the memory are unchanged. The flag check inverts only the expected
word, not the written one. Outside the march the test select is low or the clear writes anyway.

Mutant 16 makes ``credit_test_ce`` toggle in every cycle. The clear then writes the odd addresses
in its first pass over 128 addresses and, because the toggle restarts at address 127, the even
ones in its second pass, so every credit word is zero at its end. Afterwards the toggling reaches
the macros only in the cycle between a march and its clear, as for mutant 29 of the top.

Mutant 26 skips backgrounds 0 and 1 of the credit march. The ladder march is longer and sets
``mem_busy``, the last background and the clear after the march are unchanged, and a fault-free
macro passes every background, so the flags and status are the same. Only a faulty macro would
tell it apart, and the bench cannot inject one.

Mutant 100 of the slice starts a march on a ``bist_start`` that arrives during the clear or a
march. The interface manual sends ``bist_start`` only while ``mem_busy`` is low, and the
configuration unit keeps to that, so no legal stimulus reaches the difference.

Mutant 4 breaks the round robin that picks the free-cycle candidate of bank 3. A candidate is
still chosen among the eligible entries in every cycle, so entries retire and reads finish, only
in another order. No bound at the ports depends on that order.

Mutant 90 drops every fill merged into half 1 of entry 16. The kept-entries words of slice 0 put
half 0 there, so the run does not reach it. A test would send fills to the other half of the
kept words and load and read back those halves too, which adds about 160 accesses in the ``ahb``
run, and was left out because the bars are met.

Bench and coverage
------------------

The ``ahb`` run grew from 14 to 23 us of simulated time and takes 3.0 s, about 1.2 s more than
before. The bench check at the top passed all 11 runs in 51 s together, on a machine shared with
a release build and a CI run (the workload alone took 25.5 s). That is over the 40 s aim, of
which this change accounts for about 1.2 s. Coverage at the top passed at 99.1% of lines and
98.0% of branches, as before. The slice's bench and coverage were not run again.

======================= =========== =================
run                     wall (s)    simulated (us)
======================= =========== =================
``workload``            25.5        199
``bist``                9.1         76
``random +seed=1``      4.2         31
``ahb``                 3.0         23
``fill_bank``           2.6         20
``resets``              1.6         12
``stalls +seed=2``      1.6         11
``screen``              1.2         9
``cases``               1.0         9
``norate``              0.7         6
``latency``             0.4         3
======================= =========== =================
