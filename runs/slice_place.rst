Slice placed at full size
=========================

The complete slice at W = 4 was floorplanned, given scan flops, placed and repaired for setup
on a die sized from its own placed area. At placement it meets the 833 ps clock at SS with
5% OCV and 25 ps of setup uncertainty, with ideal clocks: WNS +24.4 ps and TNS 0, at 63.2%
utilization. The die is 208.656 by 199.8 um, against 168 by 172 um in the first floorplan.

What ran
--------

``make slice-synth slice-floorplan slice-place slice-abstract slice-check slice-early`` on 8
threads, in a build folder outside the checkout. A second run from an empty folder gave a
placed DEF identical to the first.

Die size
--------

The first floorplan was drawn for the estimate of 36,000 cells. The synthesized slice has
78,995 (``slice_size.rst``), so a trial die of 210 by 200 um was placed first to measure the
area after repair. Utilization counts cells, taps and macros over the core.

========================== ============= ============= =============
Area (um2)                 Synthesis     Trial die     Final die
========================== ============= ============= =============
Macros (LEF outlines)      12,680        12,680        12,680
Cells                      11,114        12,892        13,002
Taps                       --            123           123
Core                       --            41,068        40,812
Utilization                --            62.6%         63.2%
========================== ============= ============= =============

The cells grow by 16% from synthesis to the repaired placement. Scan flops add about 990 um2,
and electrical and setup repair the rest. The trial die held 25,696 um2, so the core for 63% is
25,696 / 0.63 = 40,790 um2. The structure of the floorplan is kept. Both spines widen from 49.4
to 69.8 um, and the core grows 28 um in height, so that the macro columns stand in the middle
with a strip of 14.8 um of rows at the inner and outer edges for the registers behind the pins.
The die is held near square because two rows of four slices must still give the block an outline
of about 2:1. With the channels and margins of the current top plan, the block becomes 944.6 by
453.6 um (2.08:1). The derivation stands in ``flow/slice/config.mk``, which is the only place
that sets the die. The floorplan, pin, grid and check scripts take it from the database or from
that file.

Timing
------

Setup repair starts from 1,028 failing endpoints, the worst in the credit buffer.

::

    worst slack max -226.6
    tns max -51591.5
    u_credit.u_entries.merge_value[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  784.1 1010.7 -226.6 (VIOLATED)

It closes them by sizing and Vt swaps with few buffers, and the placement report reads:

::

    worst slack max 24.4
    tns max 0.0
    Design area 25805 um^2 63% utilization.

Worst paths by unit after repair, one row for each pair of start and end units. The depth is the
number of cells between the two registers on the worst path.

======================================== ============================ ========= =======
Start unit                               End unit                     Slack     Depth
                                                                      (ps)
======================================== ============================ ========= =======
credit buffer entries                    credit buffer entries        24.4      23
credit ports                             lane tournament (screen)     26.2      24
ladder bank output registers             lane tournament (screen)     27.4      16
lane running merge                       lane running merge           28.1      21
credit buffer entries                    credit ports                 30.7      23
lane tournament                          lane tournament              34.4      22
credit ports                             credit buffer entries        35.7      --
lane tournament                          lane running merge           40.6      --
credit buffer entries                    credit macros                48.2      --
book FIFO                                ``bk_data`` outputs          48.5      --
``bist_start`` input                     memory BIST                  51.9      --
======================================== ============================ ========= =======

The two loops that run every cycle, the credit forwarding through the buffer entries and the
running merge, are the closest, with 24 to 28 ps in hand before the clock tree. No path needs an
RTL change at this stage.

Vt use after repair, over 90,045 cells without taps and macros:

========== ========= ========
Vt         Cells     Share
========== ========= ========
RVT        49,843    55.4%
LVT        23,951    26.6%
SLVT       16,251    18.0%
========== ========= ========

SLVT stays under its bound of 25%. No slew, capacitance or fanout violation is reported, and
``scan_en`` is buffered.

Routability
-----------

The flow stops at placement, so a global route of the placed slice was tried once outside it,
with the flow's layer adjustment of 0.25 on M2 to M6 and no clock tree. It ends with 70 gcell
edges over the adjusted capacity, all with free tracks. The tightest area holds 113% of what
detailed routing can fill, and 10.1% of the die is above 100%. The overflow lies mostly in
spine 2, and at the inner edge under the ``upd_data`` pins (x from 60 to 80 um).

Fixes to the flow
-----------------

* The abstract read the wire values before the libraries, so they were taken in the wrong
  units and the timing views held nonsense (the slow view gave ``bk_data[100]`` a
  clock-to-output of -92233720368547758 ps and ``upd_data[5]`` a setup of 1,417,986,560 ps).
  The libraries are now read first, and the same pin reads 127.5 to 329.5 ps and 61.6 to
  103.3 ps.
* The credit macros are named ``u_credit.u_bankN.u_ram`` in the complete RTL. The floorplan
  script and the floorplan check now take the bank from either form of the name.
* The chain trace of the floorplan check stopped at the ``CKINVDC`` inverters that setup repair
  puts on a chain, and now passes through them.
* The floorplan check compares the placed die with ``DIE_AREA`` and takes the core from the
  rows of the DEF. Its utilization bound is now a range of 60 to 66% around the sized 63%.
* The ``bist`` mode finds the memory test select by a query on the ``u_mem_test.mem_busy``
  register, so the suffix that synthesis appends no longer appears in the constraint.

Early sign-off
--------------

``make slice-early`` ends with no failure:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 22 s
            note: only taps were judged, by the rows and by the 90045 of 90045 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 534 s
    PASS  constrained  26 of 26 items passed, 535 s
    PASS  sdc          29 of 29 items passed, 537 s
    figures: timed_endpoints=86685 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL fxagg_slice (not signed off): 5 passed; not run: design, bench, ...

Most of its time goes to the constraint audit of each mode after the nine timing runs. On
8 cores the ninth timing run waits for a free one, which adds about two minutes.

Stage times
-----------

Wall time on 8 threads, with other jobs on the machine.

================ ==========
Stage            Time
================ ==========
Synthesis        20 s
Floorplan        22 s
Placement        74 s
Abstract         18 s
Floorplan check  7 s
Early sign-off   539 s
Total            680 s
================ ==========

Not checked
-----------

* The clock tree, hold, routing, power and IR drop were not run. The slack above uses ideal
  clocks and placement parasitics, and the macros' typical view with a 10% derate, so it is an
  estimate.
* The clock tree and hold repair will add area, so the final utilization will lie a few points
  above 63%.
* The global route above is a single trial without the clock tree.
* The ``shift`` and ``bist`` modes were checked for constraints only, not for slack.
