Top runs 07 and 08: scan ports after stitching, free credit return
==================================================================

Run 07 places the scan ports a second time, right after the chains are
stitched (``post_global_place.tcl``). All other pins are locked for that
call, and the same edge regions apply. The 153 scan ports then sit under
their chain ends, with 21,562 um of port wire in all, about 141 um a port,
which is little more than the 135 um from the south edge to the spine.

Run 07 also showed that the credit return of the collector, which the
output region of run 06 had pulled to the east edge, is a register path of
about 430 um into the ready logic at the west edge (-58.3 ps). Run 08 leaves
it out of the region, so the placer sets it between the two ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
     - Run 08
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -127.4 / -1,239
     - -60.6 / -825
     - -62.8 / -853
   * - setup WNS / TNS, all paths (ps)
     - -227.2 / -246,954
     - -252.9 / -244,759
     - -249.8 / -245,078
   * - hold WNS, ideal clocks (ps)
     - +25.8
     - +27.3
     - +19.7
   * - global route overflow
     - 51
     - 266
     - 111
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -301.3 / -35,295
     - -339.8 / -30,439
     - -359.3 / -20,288

Worst placed slack by kind of path in run 08, test controls at 0:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - ``rst_n`` to collector registers (``m_axis_tlast``)
     - -62.8
   * - ``rst_n`` to ``s_axis_tready``
     - -59.7
   * - register to register (``u_swap.swap_stall``)
     - -28.8
   * - ``m_axis_tready`` to the queue count
     - -3.0
   * - ``s_axis_*`` to the ingress
     - +23.8
   * - into the lanes
     - +107.1
   * - out of the lanes
     - +79.3
   * - ``scan_in`` to the first flops
     - +122.0

Both remaining groups start at ``rst_n``. The collector clears its output
stage from the reset pin itself, which is on the west edge about 470 um
away, and the path spends 296 ps outside and then 14 cells in a repeater
chain before the output register (-62.8 ps). No placement puts the output
registers near both the ``rst_n`` pin and the ``m_axis`` pins. This needs a
change in the collector (the registered reset, or a pipeline stage of the pin
reset), which was asked for.

``rst_n`` to ``s_axis_tready`` is a feed-through through one AND gate. The
two port budgets leave 122 ps, and the path took 181 ps, 60 ps of it in the
two port buffers that the flow puts on every port. Run 09 leaves the port
buffers out.

On global routes the worst paths are long wires that the placement repair
drove with small repeaters (``u_collector.active_mask`` to the ``m_axis``
registers at the east edge, the BIST fail flags to the sequencer). They are
left to the repair after global routing.
