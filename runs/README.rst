Runs
====

One row for each run that decided something. Slack is setup slack at the slow corner (SS) with
5% OCV and 25 ps of setup uncertainty, with ideal clocks and placement parasitics. Hold,
overflow and DRC are not measured before the clock tree and routing, which no run has reached.
Area is the placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice size
     - slice
     - synthesis, W = 4 and W = 2
     - -38 (estimate)
     - --
     - --
     - --
     - --
     - 11,114 (W = 4)
     - slice_size.rst
   * - slice placed
     - slice
     - placement, repaired
     - +24.4
     - 0
     - not run
     - not run
     - not run
     - 13,002
     - slice_place.rst
   * - top grid (DR8)
     - top
     - placement, static drop
     - --
     - --
     - --
     - --
     - --
     - --
     - top_grid_dr8.rst
   * - top congestion (DR12)
     - top
     - global route
     - --
     - --
     - --
     - 215 over the reserve, none over capacity
     - --
     - --
     - top_congestion_dr12.rst
   * - top placed
     - top
     - placement, repaired
     - -1,412.1
     - -502,681
     - not run
     - not run
     - not run
     - about 6,450 (own cells)
     - top_place.rst
   * - gate-level simulation
     - both
     - placement (slice), synthesis (top), four states, zero delay
     - --
     - --
     - --
     - --
     - --
     - --
     - gatesim.rst

The top's grid run rests on estimated loads (1.23 W, the timer's default activity on the placed
slice), not on the workload's power, so its 1.65% is an estimate.
