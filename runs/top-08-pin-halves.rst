Top runs 11 and 12: top chain ports, tuple and result pins by lane row
======================================================================

Run 11 let the ports of the 12 top chains use the whole south edge. The scan
inputs then met (+184 ps at worst), and the test feed-through improved too
(all-path TNS from -344,127 to -35,395 ps). The global route overflow,
however, rose to 1,030, and most of it lay in the lowest 30 um of the spine,
at the west wall, at x = 400 and 460 um and along the middle. Every run since
run 06 had the same tilt (for example 211 of 447 in y = 140 to 160 um in run
10). A query showed why: the pin placer had put the ``s_axis`` pins at a
median height of 157 um and the ``m_axis`` pins at 147 um, in a spine that
runs from 135 to 245 um, so most of the east-west traffic took the lower
band past the staging macros.

Run 12 gives each tuple and result slot the half of its edge that faces its
lanes: slots 0 and 1 (``u_lane0`` and ``u_lane1``, north) above the middle
of the spine, slots 2 and 3 below it, with the ready group and the stream
controls in the lower half beside the ready region. The pin medians moved to
189.4 um (``s_axis``) and 189.8 um (``m_axis``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -118.9 / -491
     - -53.2 / -1,151
     - -26.9 / -376
   * - setup WNS / TNS, all paths (ps)
     - -271.2 / -344,127
     - -247.1 / -35,395
     - -250.7 / -32,601
   * - hold WNS, ideal clocks (ps)
     - +16.5
     - +18.4
     - +17.9
   * - global route overflow
     - 447
     - 1,030
     - 274 (M6 143, M4 74, M2 54, M3 3)
   * - tightest global route area
     - 105%
     - 109%
     - 102%
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -194.0 / -9,841
     - -262.1 / -42,998
     - -189.6 / -8,404
   * - repair buffers, row utilization
     - 4,868, 36.1%
     - 3,462, 36.3%
     - 4,549, 36.2%

Worst placed slack by kind of path in run 12, test controls at 0:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - ``rst_n`` to collector registers (``write_select[6]``)
     - -26.9
   * - ``rst_n`` to ``s_axis_tready``
     - -9.1
   * - ``m_axis_tready`` to the queue count
     - +10.4
   * - register to register
     - +8.0
   * - ``s_axis_*`` to the ingress
     - +81.8
   * - into the lanes
     - +84.9
   * - out of the lanes
     - +64.7
   * - ``scan_in`` to the first flops
     - +184.1

The placed WNS of -26.9 ps is within the target of -37 ps. The remaining
failures all start at ``rst_n``, and the larger group needs the collector
change asked for in run 08. All figures of runs 01 to 12 rest on a
stand-in lane abstract and timing view, and on the scratch synthesis of the
top.
