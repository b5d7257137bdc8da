Slice size and providers per cycle
==================================

The complete slice RTL was synthesized at both ends of the accepted range of
``PROVIDERS_PER_CYCLE`` (W), to set W from the first real cell count. W stays at 4, the value
that ``fxagg_pkg`` gives.

What ran
--------

``make slice-synth`` ran at the slow corner with the LVT, RVT and SLVT libraries and every
register of the RTL kept. The W = 2 count comes from one more run in a scratch build with
``SYNTH_DEFINES=FXAGG_PROVIDERS_PER_CYCLE=2``, which the package reads in place of its default.
The counts include the 12 macros. The area is the Liberty area, of which 12,383.5 um2 is the
macros. Scan flops and placement repair come later and are not in these figures.

Results
-------

====================================== ============ ============
Figure                                 W = 4        W = 2
====================================== ============ ============
Cells                                  78,995       60,874
Registers                              13,613       11,270
Cell area (um2)                        23,497.1     21,161.5
Standard cell area (um2)               11,113.6     8,778.0
Slack estimated by synthesis (ps)      -38          -90
Update interval (cycles)               136          264
First-book latency (cycles)            32           40
====================================== ============ ============

The slack estimate includes wires, the clock tree and port buffers, before any repair. The
two latency rows are the specification's figures for each width.

Nearly all of the difference lies in the lanes' tournament trees, which screen four providers
a cycle at W = 4 and two at W = 2. The other units barely change.

================================ ========= =========
Unit (registers)                 W = 4     W = 2
================================ ========= =========
Lane tournaments (two)           4,280     1,940
Credit buffer entries            2,020     2,020
Memory BIST                      1,801     1,801
Book FIFO                        1,668     1,668
Credit ports (four)              1,188     1,188
Ladder bank output registers     1,032     1,032
Other units                      1,624     1,621
================================ ========= =========

Decision
--------

W = 4 is kept, for two reasons:

* The update interval of 136 cycles and the first-book latency of 32 cycles are both locked
  goals, and they can only be met at W = 4. At W = 2 the specification gives 264 and 40
  cycles.
* The planned size of the slice in ``signoff/fxagg_slice.limits.toml`` is 72,000 cells. W = 4
  lies 6,995 cells (9.7%) above it and W = 2 lies 11,126 cells (15.5%) below it, so W = 4 is
  the nearer. Both are well under the cap of 1.5 times the planned size (108,000).

The count at W = 4 is 2.2 times the first estimate of 36,000 cells, which the slice floorplan
was drawn for. The die is therefore sized again from the placed area, as ``slice_place.rst``
records.

Not checked
-----------

The W = 2 netlist was neither placed nor timed after placement. Its count rests on synthesis
alone.
