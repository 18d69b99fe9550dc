Synthesis 01: first count of cells, and QUERIES
===============================================

Both levels were synthesized at full size with ``QUERIES`` = 64, the top
with the lane as a black box, from the RTL of commit 66dc24e, with the
project's synthesis script (SS corner, LVT, RVT and SLVT, scan-ready flops,
registers kept). The counts are those of ``build/<level>/synth/summary.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Memory area (um2)
     - SLVT
     - Planned cells
   * - spf_lane
     - 27,912
     - 13,012
     - 5,545
     - 12,384
     - 0.9%
     - about 70,000
   * - spf_top
     - 31,137
     - 9,578
     - 4,614
     - 13,901
     - 6.4%
     - about 30,000

The flop counts match the planned figures (about 12,900 a lane, at most 10,500 in the
top). The top is within 4% of its estimate. The lane has 40% of its
estimate: the 768 comparators a lane are about six cells each and the merge
about four a query and column, so the logic between the flops is far smaller
than the estimate assumed. ``QUERIES`` is already at the top of its range of
32 to 64, so it stays at 64, which is the setting nearest the planned size. Cells
were neither added nor removed to reach a size. The lane outline is sized
from this area (run lane-04), not from the planned count.

The whole block then holds about 4 x 27,900 + 31,100 = 142,700 synthesized
cells, against about 310,000 planned. Placement, scan, the clock trees and
hold repair add about 40% (39,776 placed cells in the routed lane of run
lane-07).
