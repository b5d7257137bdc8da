Routed repair against the sign-off's timing
===========================================

The routed top's repair (the ECO stage, ``make top-eco``) read three things differently from the
sign-off: hold into the slices' pins, the slews of long nets, and the output ports' budgets. On
run L it saw hold met (+3.6 ps at FF) where the sign-off found -15.1 ps into
``u_slice0/cfg_addr[7]``, and it kept 12 pins over the 320 ps slew limit that it read at about
200 ps; flat timing alone found hold missed at four output ports (-49.8 ps at FF). This record
traces each gap on run L's final database, changes the repair to aim at the sign-off's figures,
and tries the change on copies of run L's routed database.

Where the gaps come from
------------------------

Run L's final database was timed in the router's own session, with both corners loaded as the
ECO loads them, once with the flow's SPEF (``6_final.spef``, read for all corners as the ECO
reads it) and once with the sign-off's own extraction of the same layout (``SS.spef`` and
``FF.spef`` of the sign-off run, each read with ``read_spef -corner``). It was also timed in
OpenROAD with the sign-off's settings (FF alone, the sign-off's libraries, the SDC read between
two reads of the SPEF) on the flow's SPEF. The scripts were scratch files and are not kept.

=============================== ============ ======================== ================== ================
Session and SPEF                setup SS     hold at u_slice0/        slew at _48905_/A  hold at fil_ready
                                (ps)         cfg_addr[7], FF (ps)     SS (ps)            FF (ps)
=============================== ============ ======================== ================== ================
router, flow's SPEF             -40.15       +11.11                   204.0              +3.62
router, sign-off's SPEF         -75.90       -15.10                   383.2              -6.66
OpenROAD (FF), flow's SPEF      not read     +11.11                   not read           +71.78
sign-off of run L               -75.45       -15.12                   383.2              +58.7
=============================== ============ ======================== ================== ================

With the sign-off's SPEF the router's own timer gives the sign-off's setup within 0.5 ps, its
hold into the slice pin to 0.02 ps and its slew to 0.1 ps, and OpenROAD on the flow's SPEF gives
the router's hold into the slice pin. The delay calculation, the derates, the drivers and loads
and the reading of SPEF at each corner are therefore alike in both: the gaps at the slice pins
and on the long nets lie in the extraction. The output port's figure moves with the timer, not
with the SPEF; it is treated under Port budgets below.

The extraction
~~~~~~~~~~~~~~

Both extractions use the platform's rules file and give the same wire resistance, but they
place the capacitance differently. The net into ``_48905_/A`` runs from a BUFx24 across a slice
on M7, the only layer that a slice leaves free (its abstract blocks M1 to M6), and spans 221 um.

========================================= ================ ==================
Net ``_48905_/A`` (run L)                 flow's SPEF      sign-off's SPEF
========================================= ================ ==================
resistance, driver to load                2,971 ohm        2,977 ohm
total capacitance                         55.4 fF          61.4 fF
nodes                                     64               10
Elmore delay, driver to load              82.5 ps          161.9 ps
slew at the load, SS                      204.0 ps         383.2 ps
========================================= ================ ==================

The sign-off's extraction writes the 2,703 ohm stretch over the slice as one resistor and puts
52.5 fF of coupling, nearly all of the net's, on its far node; the flow's spreads the same
capacitance along 64 nodes. The far end thus sees about twice the delay. Of the 12 pins, the
seven that the flow's report lists (over 200 ps) read 1.70 to 1.88 times the router's slew in
the sign-off, and the eight nets measured span 206 to 221 um.

The same lumping slows the clock trunk to the slices. On the worst hold path the capture clock
reaches ``u_slice0/clk`` 21.3 ps later with the sign-off's SPEF (394.9 against 373.6 ps) and
the launch arrives 4.3 ps sooner, so the slack falls by 26.2 ps. Over the slice pins whose
flow hold slack is under 60 ps the gap per slice copy is:

======== ========= ========= ======== ========= ========= ========= ========= =========
         u_slice0  u_slice1  u_slice2 u_slice3  u_slice4  u_slice5  u_slice6  u_slice7
======== ========= ========= ======== ========= ========= ========= ========= =========
largest  29.4      23.2      20.2     14.1      23.6      17.8      19.8      12.9
mean     21.1      16.3      14.5     9.9       19.8      15.5      13.7      9.4
======== ========= ========= ======== ========= ========= ========= ========= =========

All figures are in ps, the flow's hold slack less the sign-off's, at FF on run L. Elsewhere at
the top the largest gap among end points under 40 ps of slack is 17.9 ps, which the repair's
hold margin of 8 ps and the end points' own slack covered in run L.

Port budgets
~~~~~~~~~~~~

The port budgets count from a reference register near the mean clock arrival. The router's
timer takes that register's early arrival for an output's setup and its late arrival for an
output's hold; the sign-off's timer reads them the other way round. On run L the reference
register's arrival spreads from 747.9 to 861.8 ps at SS and from 461.4 to 529.1 ps at FF, and
``fil_ready`` reads setup +23.9 ps and hold +3.6 ps in the router's session against +146.4 and
+58.7 ps in the sign-off. Inputs are timed alike in both (``u_egress.u_bk1.u_spare_gate.u_icg/ENA``
from ``bk1_ready``: -40.1 ps in the flow, -29.7 ps in the sign-off).

Flat timing (``flow/flat_timing.tcl``) runs in the router's timer as well, and with the slices
flat its mean arrival takes in the slices' 108,904 registers. At FF these sit later than the
top's, since the top's tree is balanced at SS: on run L the mean of all registers is 542.6 ps
against the top's reference at 495.3 ps (820.1 and 804.9 ps at SS). Flat timing reads the
outputs' hold 53.4 ps worse than the routed top's own session at ``fil_ready`` and
``lad_ready`` and 71.0 ps worse at ``bk1_data[0]`` and ``bk0_data[219]``. Of this, 47.3 ps is
the later mean; at the book outputs flat timing also reads the launch clock 23.7 ps sooner.
Only flat timing combines the all-register mean with the
router's side of the reference's arrival, so only it saw the four outputs miss; the sign-off
reads them at +58.7 ps and more.

The repair
----------

The repair keeps the router's extraction and aims at the sign-off's figures with margins taken
from run L:

* Hold into the slices' pins is repaired with 30 ps more than elsewhere: the slices' clock pins
  get a hold uncertainty of 38 ps, the clock's 8 ps and the largest gap of 29.4 ps rounded up
  (``TOP_SLICE_HOLD_MARGIN``, ``flow/top/report_routed.tcl``).
* Nets that span 190 um or more (a slice is 199.8 um tall) and whose loads the router reads
  over 170 ps (320 ps over the ratio of 1.88) take the clock trunk's rule of double spacing,
  which cuts the coupling, and are routed again before the repair (``TOP_ECO_WIRE_SPAN``,
  ``TOP_ECO_WIRE_SLEW``, the ECO hook). In E3, 32 nets qualified.
* The outputs' setup budgets are eased by the reference register's spread between early and
  late arrival at SS, measured in the session (114 to 118 ps), so that the repair sees the
  sign-off's output setup.
* The outputs' hold is repaired against the mean of all registers, which the session computes
  from the top's registers, the slices' clock pins and the slice's mean insertion in its views'
  ``clock_CORNER.rpt``, with 24 ps more at the book outputs for the launch that flat timing
  reads sooner (``TOP_OUTPUT_HOLD_LAUNCH``). On run L that is 47.3 ps at the ports on the west
  and 71.3 ps at the book outputs.

The margins hold at both corners, since the SDC has no corner of its own; at SS the outputs'
hold asks more than needed and the repair pays for it in buffers.

Trials on copies of run L
-------------------------

Each trial copied run L's routed database and build stamps (``route.odb``, ``5_route.odb`` and
the SDC) to a scratch build folder and ran the eco and final stages there (``make top-final
TOP_BUILD=<copy> -o <copy>/route.odb``, with the slice of run L), so that run L's route stays
as it was. Trial E1 (3 threads) repaired to a slew limit of 170 ps over the whole top, with the
outputs' hold margin and the launch allowance on every output and no easing of the outputs'
setup. Trial E2 spaced every net over 170 ps (2,830 nets) and was stopped during its first
round. Trial E3 (2 threads) is the committed repair.

Each was checked with ``signoff run signoff/fxagg.toml --only slack,electrical -j 2 --record``
on its final DEF and the slice views of run L. The figures that ``--record`` wrote to
``runs/signoff.csv`` were not kept, since the trials are not the signed-off layout.

================================================ ==================== ==================== ====================
Figure                                           run L                E1                   E3
================================================ ==================== ==================== ====================
flow: setup SS, after the ECO (ps)               -40.1                -107.5               -84.5
flow: hold FF with the run's margins (ps)        +3.6                 -14.6                +1.4
repair buffers in the final report               33,204               40,872               38,192
sign-off: setup SS, func (ps)                    -75.4                -94.0                -70.8
sign-off: ends missing setup, TNS (ps)           42, -662.8           65, -1,251.6         44, -806.6
sign-off: worst output setup, SS (ps)           +125.5 (bk1_valid)   +17.7 (lad_ready)    -23.4 (bk0_valid)
sign-off: hold FF, func (ps)                     -15.1 (6 ends)       +4.6                 +7.1
sign-off: pins over the slew limit, worst (ps)   12, 383.2            12, 382.4            1, 367.9 (SS)
sign-off: output hold at ``fil_ready``, FF (ps)  +58.7                +111.7               +112.2
flat timing: func hold FF (ps)                   -49.8                not run              +2.6
flat timing: func setup SS (ps)                  -60.8                not run              -107.4
================================================ ==================== ==================== ====================

The sign-off figures of run L are those of its full sign-off (runs/top_route.rst); those of E1
come from its func sessions, since its run was stopped after them. E3's run ended SIGNOFF
PARTIAL after 1,911 s with slack and electrical open: setup at SS in func and bist, the output
``bk0_valid``, and one pin over the slew limit at every corner in every mode. Hold is met at
every end in all three modes, the nearest being ``u_slice0/bk_ready`` at +7.1 ps at FF. The one
pin left over the slew limit, ``_36975_/A``, is on a spaced net (its driver ``rebuffer3108``
drives 220 um) whose slew fell only from 370.4 to 367.9 ps. ``_48905_/A`` and the other ten pins
now pass.

E1 shows the cost of a tighter slew limit over the whole top: its first round found 6,088 pins
over 170 ps, inserted 2,921 buffers for them and ended 67 ps worse in setup, and the sign-off
still read 12 pins over 320 ps, since no buffer can stand on the stretch over a slice.

E3's setup is 4.6 ps better at its worst end than run L's and worse in total (44 register ends
for -806.6 ps, against 42 for -662.8 ps). Its worst ends are the book egress's clock gates from
``bk1_ready`` (-70.8 ps against -29.7 ps in run L): E3 put a hold buffer between each of
``bk0_ready`` and ``bk1_ready`` and its input buffer (``hold48712``, 39.6 ps at SS), ahead of
the branch to the clock gates, where run L had none. Which hold end asked for it was not traced.
``bk0_valid`` misses output setup by 23.4 ps, where the book outputs' hold margin of 72 ps,
applied at SS as well, took buffers; the eased budgets let the repair accept it. Flat timing
(``make top-flat`` on E3) reads hold +2.6 ps at FF in all three modes, the clock's insertion
948.7 and 628.0 ps and the skew across slices 12.9 and 11.6 ps at SS and FF; its setup at SS is
-107.4 ps at the same clock gate, 36.6 ps worse than the sign-off, since it counts the budgets
from the mean of all registers and reads the router's extraction. How the 36.6 ps split between
the two was not measured.

Not run and not checked
-----------------------

* No full sign-off of E1 or E3; only the groups slack and electrical, and E1's only in func.
  The clocks check (port skew) was not run, and the repair's new buffers at the ports were not
  judged there.
* Equivalence, the gate-level runs, the SLVT and channel checks and the GDS's DRC were not run
  on E1's or E3's final databases. Detailed routing ended with no violation in both.
* Flat timing of E1 was not run.
* The margins are those of run L. A hold margin for each slice copy (12.9 to 29.4 ps) would
  spare the slices with the smaller gaps and was not tried, nor was a way to keep hold buffers
  off the shared part of ``bk0_ready`` and ``bk1_ready``.
* The sign-off's extraction itself (OpenROAD's, on a DEF written in the ECO) was not tried as
  the repair's parasitics: the repair's rounds extract with the router's own engine.
* OpenROAD's worst hold on the flow's SPEF (-56.2 ps at ``u_config.rate_carry[15]``) was not
  traced; the sign-off reads that end as met on its own SPEF.
