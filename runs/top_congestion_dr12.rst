Broadcast in the middle channel (DR12)
======================================

The middle channel between the two slice rows carries the broadcast from the west column to
the four column branch registers. The first run of this record, on the first placement, found
it within its tracks in one beat. Once the branch registers were held beside the slice pins,
the channel overflowed (618 nets on 654 free tracks at the busiest cut), and the broadcast was
moved to two beats of 136 bits, as the specification's fallback allows. The rerun below, on
that netlist, closes the channel.

Two-beat rerun
--------------

``flow/top/congestion.tcl`` on the placed top at commit 191229a (the broadcast in two beats,
the fill port queue and the six-stage normalizer), placed on the slice's placed abstract with
4 threads, in a scratch build folder. The same settings as below: signals on M2 to M7, the
platform's 25% reserve, the clock left out.

======================================= ===================== =====================
Figure                                  one beat (run 21)     two beats (191229a)
======================================= ===================== =====================
gcell edges over the 25% reserve        69,326                170
gcell edges short of a track            some                  none
busiest cut across the channel          618 of 654 (94%)      308 of 654 (47%)
======================================= ===================== =====================

::

  [INFO GRT-9010] 170 gcell edges exceed the adjusted capacity by 170 tracks; all have free tracks.
  channel: busiest cut at x 437.0 um: 308 nets on 654 free tracks of M2, M4 and M6 (47%, 63% of the 75% that routing may fill)

The one-beat figures are from the same script on run 21's placement (top_place.rst). The
picture below is from the first run, not from either of these.

First run
---------

The placed top was routed globally, with the grid and its vias in, to decide whether the
272-bit broadcast fits the 12 um middle channel in one beat. It does. The global route leaves
no gcell edge short of a track, and the busiest cut across the channel uses 59% of its free
horizontal tracks. The broadcast stays in one beat.

What ran
~~~~~~~~

``make top-congestion`` routes ``build/fxagg/placed.odb`` globally with
``flow/top/congestion.tcl``: signals on M2 to M7, the platform's 25% reserve on every layer,
and no tracks added where the die runs short. The clock is left out, since before the tree it
is one net of 1,349 sinks. The script then counts, every 2 um along the channel, the nets
whose guides cross the cut on M2, M4 and M6, and the tracks of those layers that the supply
shapes leave free at the cut. The top (31,253 cells after synthesis) was placed around the
slice abstract of the slice flow (208.656 x 199.8 um), whose 272 broadcast pins are spread
over 178 um of the inner edge on M5.

Results
~~~~~~~

Global route, from the router's final report:

======= ========== ================
Layer   Usage (%)  Over the reserve
======= ========== ================
M2      27.9       26
M3      12.8       8
M4      30.1       72
M5      9.5        0
M6      26.0       109
M7      4.8        0
Total   15.5       215
======= ========== ================

::

  [INFO GRT-9010] 215 gcell edges exceed the adjusted capacity by 215 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (737.6, 434.3) (739.9, 436.6) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

No gcell edge is short of a track; 215 tracks reach into the 25% that is kept for detailed
routing.

The channel runs from x = 60 to 918.6 um between y = 223.8 and 235.8 um. Its tracks, and what
is free of them at a cut:

====== ======= ========================= ==========================
Layer  Tracks  Free between M7 straps    Free at an M7 strap
====== ======= ========================= ==========================
M2     311     282                       282
M4     250     250                       220 to 225
M6     188     188                       152 to 155
Total  749     720                       654 to 662
====== ======= ========================= ==========================

The M1 and M2 rails of the channel's rows take 29 M2 tracks along the whole channel. Where an
M7 strap crosses the rows, its via stacks down to the rails take 25 to 30 M4 tracks and 33 to
36 M6 tracks.

On average 288 nets cross a cut. The busiest cut, at x = 657 um over slices 2 and 6, carries
386 nets (174 on M2, 138 on M4, 74 on M6): 59% of its free tracks, or 79% of what routing may
fill. Of these, 359 belong to the broadcast: its branch register drives all eight slices, and
its repeaters run the taps to slices 2 and 6 beside the wires that go on to slices 3 and 7.
At x = 501 um the broadcast holds 251 of 300 nets, and east of slice 3's first taps the
count falls (168 nets at x = 851 um).

A broadcast in two beats of 136 bits would free about 136 tracks at every cut and bring the
busiest cut to about 250 nets, 38% of its free tracks. It is not needed.

Channel closed to placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan closes the middle channel to cells at global placement with a soft blockage,
which legalization and repair may still fill. Without it the placer filled the channel with
the normalizer's and the configuration's logic, on the same netlist:

============================================= ======================= ==================
Middle channel                                Overflow over reserve   Busiest cut
============================================= ======================= ==================
open to placement                             580,282 tracks          1,063 of 654 tracks
closed at global placement (kept)             215 tracks              386 of 654 tracks
============================================= ======================= ==================

Earlier placements on a stand-in slice of the planned size held units to regions instead.
With this placer a region also keeps every other cell out, so the units left outside and the
repair buffers moved into the channel, and every such try overflowed (12,773 to 616,317
tracks), against 209 with no region. A try that kept top signals off M7 over the slices sent
the north row's read-back and memory test flags, about 180 nets, through the channel from the
east column. The floorplan sets no region, and top signals may cross the slices on M7.

Picture
~~~~~~~

.. image:: top_congestion_dr12.png

The picture shows the routing demand that the placement makes, against the capacity of each
region, as the open tools estimate it from ``placed.def`` (their own global route of this die
did not finish in half an hour). The slices show as full, since below M7 their area is closed
to top signals. The demand in the channel is moderate and even along its length. The hottest
places are in the margins along the slices' outer edges, where the book chains and the row
buses run, as the tightest gcell of the global route also shows.

Not checked
~~~~~~~~~~~

- The clock tree is not in. Its H-tree runs in this channel on double-width, double-spaced M6
  and M7 and will take some M6 tracks.
- With the channel closed, the placer spread the broadcast registers and the normalizer over
  the margins, up to 500 um from their neighbours. The top's setup timing misses by more than a
  nanosecond on those paths (runs/top_place.rst), and the repair that follows will change the
  repeaters in the channel.
- The broadcast's branch register drives all eight slices, up to 850 um of wire, where the
  slice's input budget allows for about 100 um. A branch register for each column would change
  the wires per cut.
- Detailed routing was not run.
