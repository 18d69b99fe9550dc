Top run 03: power grid that spares M6
=====================================

In run 02 the remaining overflow lay on M6 over the west staging wall, where
the power grid's via stacks closed about a quarter of the M6 tracks at each
M7 strap. This run changes only the grid. The rails now climb through M5
straps (0.12 um, 10.8 um a net) and M6 straps (0.288 um, 21.6 um a net) to
the M7 straps, and the staging macros join the M5 straps that cross their M4
pins. M6 then loses 2.7% of its tracks to straps, and no M6 pad lies under
the M7 straps. No M5 or M6 strap was drawn over a lane: a query of the grid
over the lane outlines found only M7, M8, M9 and the vias down to the lane
M6 pins (4,416 a net).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - setup WNS / TNS, all paths (ps)
     - -342.1 / -488,619
     - -355.7 / -335,932
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -77.0 / -625
     - -49.0 / -93
   * - hold WNS, ideal clocks (ps)
     - +29.0
     - +30.0
   * - global route overflow
     - 1,505 (M6 1,145)
     - 230 (M6 161, M4 49, M2 19, M3 1)
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -306.2 / -5,778
     - -244.1 / -3,303
   * - repair buffers after placement
     - 3,969
     - 4,098

The tightest area is unchanged in place and down to 103%::

    [INFO GRT-9011] Tightest area (126.5, 166.4) (128.8, 168.7) um: 103% of what
    detailed routing can fill; 0.0% of the die is above 100%.

Of the 230, 229 are horizontal, over the column 2 edge macro and in the band
below it (x = 110 to 130 um, y = 130 to 190 um), and a smaller group lies at
the pin channel of column 3 (x = 410 um). The swap bus registers of each
column were found in their own staging column (column 0 at a median
x = 27 um, column 5 at 485 um), so no bus crosses the wall twice.

The worst placed path with the test controls held is now
``s_axis_tdata[0]`` to the ready register (-49.0 ps). The opcode bits
``s_axis_tdata[7:0]`` feed the stop decode of that register, and the pin
placer had put ``s_axis_tdata[0]`` away from the ready logic (81 ps in one
buffer on the way). Run 04 adds the opcode bits to the pin group.

The power grid was not analysed for drop in this run.
