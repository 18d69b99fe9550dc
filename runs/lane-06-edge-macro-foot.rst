Lane run 06: global route at the foot of the edge macros
========================================================

With the clock tree of run 05, global routing ended with two gcell edges one
track over their derated capacity, both just inside the lower edge of the
column 1 edge macro. Timing was met (setup WNS +9.0 ps at the slow corner)
and detailed routing finished in six iterations with no violation, but
global route has to end without overflow before detailed routing is judged.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              429104         65279           15.21%             1 /  0 /  1
    M3              583279        218953           37.54%             0 /  0 /  0
    M4              435344         88828           20.40%             1 /  0 /  1
    M5              726321        192142           26.45%             0 /  0 /  0
    M6              462645         67181           14.52%             0 /  0 /  0
    Total          2636693        632383           23.98%             2 /  0 /  2

The tightest area, (71.8, 33.1) to (74.1, 35.3) um, was 117% of what detailed
routing can fill (the router's own lines are kept in ``tools/logs/lane-runs.txt``).

The nets in the overflowing gcells are cfg_edge bits and the column logic that
the placer packed against the macro halo. The read pins of the edge macro
start at its lower west corner, and the soft blockage of run 02 kept only that
corner free. Each variant below was run in a scratch copy from the macro
placement to global route.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflowing edges
     - Tightest area
     - Setup WNS, slow
   * - corner blockage, 4 um west to 2 um east of the corner (run 05)
     - 2
     - (71.8, 33.1) um, 117%
     - +9.0 ps
   * - corner blockage to 8 um east of the corner
     - 2
     - (65.0, 35.3) um, 102%
     - +15.1 ps
   * - rows cut 1.08 um below the macros instead of 0.54
     - 2
     - (156.2, 33.1) um, 107%
     - +16.6 ps
   * - both of the above
     - 1
     - (69.5, 33.1) um, 111%
     - +12.2 ps
   * - blockage along the whole foot, 4 um west of the corner to the east edge, 4 um deep
     - 0
     - (71.8, 33.1) um, 107%
     - +11.8 ps

The blockage along the foot was adopted. It cost 53 um2 of cells (20,321 to
20,373 um2 after repair at global route) and no timing.

A fourth variant, a layer adjustment of 0.20 instead of the platform's 0.25
on M2 to M6, did not run: the adjustment is stored at the floorplan, and the
scratch copy started later than that.

The margin is thin. In the routed layout of run 07, whose placement moved
slightly because of the scan port buffers, the first pass of global route
again left one M5 edge one track over at the west corner of the column 1
edge macro, (66.7, 33.1) um. The incremental routes after repair cleared it,
and the global route that detailed routing read had no overflow. Detailed
routing of run 07 ended with no violation after six iterations.
