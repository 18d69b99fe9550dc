Top run 14: new lane views, chain end buffers, sign-off
=======================================================

The lane views and the lane GDS were written again after the lane's power
grid run (same outline and pins, 1,431 differences in the abstract). The top
was synthesized again with them (30,419 cells) and ``top.mk`` started over
from the netlist. The hold margin is back at 5 ps, the M5 straps stay at
0.216 um every 5.4 um, and the hook after global placement buffers every
chain end at its ``scan_out`` port (12 buffers, kept from the repair).

Placement
---------

With the feed-through and ``scan_en`` left out, the repair after placement
ended at -63.0 ps (58 endpoints). By kind of path, with the test controls
held low:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst placed slack (ps)
   * - ``rst_n`` to ``s_axis_tready``
     - -351.1
   * - ``rst_n`` through the ingress accept to ``u_swap.swap_stall``
     - -47.1
   * - ``m_axis_tready`` to the queue count
     - -28.7
   * - ``scan_in`` to ``u_lane0``
     - -24.4
   * - ``rst_n`` to the ingress credit counter
     - -19.1
   * - into ``u_lane3``
     - -18.8
   * - register to register
     - -4.7

The second and fifth groups also start at the ``rst_n`` pin. The ingress
computes its handshake as ``s_axis_tvalid & s_axis_tready``, and
``s_axis_tready`` already holds the pin term, so every register loaded on a
handshake (credits, slot registers, commands and, through the command
decode, the swap stall counter) sees the pin through the AND gate at the west
edge. In run 12 the same groups had closed to -35.4 ps.

A trial on the same netlist and scripts put ``rst_n`` back on the west edge,
in the pin group of the ready logic. Since the collector change, the pin
clears only a few registers at the east end, and they met from 520 um away.

.. list-table::
   :header-rows: 1

   * - Figure, placed, test controls at 0
     - ``rst_n`` south, middle
     - ``rst_n`` west
   * - ``rst_n`` to ``s_axis_tready`` (ps)
     - -351.1
     - -116.1
   * - worst other path (ps)
     - -47.1
     - -1.9 (``scan_in[43]`` to ``u_lane1``)
   * - setup TNS (ps)
     - -1,220
     - -118
   * - global route overflow of the study
     - 2,233
     - 1,574

The layout of this run keeps the pin in the middle, as planned. The west
edge is the better place for it with the current RTL, and ``pins.tcl`` now
puts it there. The routed layout and the sign-off figures below are still
those of the middle pin.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Lane registers from the top mean (ps)
     - Slow
     - Fast
   * - ``u_lane0`` (one delay buffer)
     - +4.8
     - +5.3
   * - ``u_lane1``
     - +35.3
     - +23.4
   * - ``u_lane2`` (one delay buffer)
     - +0.6
     - +1.4
   * - ``u_lane3``
     - +37.4
     - +25.1

The mean arrival at the top registers is 473.4 ps (slow) and 280.3 ps (fast),
and the staging macro clock pins lie from 458.7 to 503.6 ps (slow). The east
lanes are 5 to 7 ps beyond the 30 ps window at the slow corner. A trial moved
their clock pins one and two levels up the tree, onto the net that feeds
their leaf buffer. The lane pin then loaded that net, which is long, and both
lanes came out later (+74.6 and +60.9 ps), with the staging macros up to
600.6 ps, so the trial was dropped.

Routing
-------

The global route ended 2,626 tracks over the adjusted capacity on 2,573
gcell edges, all with free tracks, and the detailed router closed without a
violation. The hold repair after the tree put in 3,134 buffers.

The global route congestion map of the spine is
``build/top/5_1_grt_congestion.png``. The densest band is the lower half of
the spine between the collector and the pin edge of ``u_lane3``.

Sign-off
--------

The whole sign-off run (``build/scratch/top_be/signoff``) ran on this
layout. Lock, size, design, bench, coverage, gatesim, equiv, rtl, macros,
grid, placement, routing, antenna, power, corners, parasitics, electrical,
sdc, exceptions, lvs, ir and drc passed, and their rows were taken out of
``signoff/pending``. The drc deck ran on 403 of the 2,014 windows of the die,
and 267,099 markers lay in rules that stock blocks break too. The levels
check stays open, because no whole run of the lane has yet passed on the
current lane GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - ``rst_n`` to ``s_axis_tready``, SS (ns)
     - -0.164
     - -0.244
   * - other setup misses, func, SS
     - 23, worst -0.050 ns
     - 41, worst -0.068 ns
   * - hold, func (ns)
     - -0.014, 13 endpoints
     - -0.020, 16 endpoints
   * - port register skew, SS (ns)
     - 0.046, 85 registers
     - 0.044, 13 registers
   * - static drop, VDD / VSS
     - 2.08% (worst net)
     - 1.89% / 2.14%
   * - router violations
     - 0
     - 0

The checks that remain open are slack, clocks and constrained (the figures
above, and the 64 ``scan_out`` ports of the lane chains, which the lane view
leaves without a timing arc), crossings (the same 64 chain ends, taken as
asynchronous) and structure (24 unread ``s_axis_tdata`` inputs of the RTL).
