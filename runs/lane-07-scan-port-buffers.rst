Lane run 07: buffers at the scan chain ends
===========================================

Sign-off's timing checks were run alone on the routed layout of run 06. Every
setup and hold item passed at all three modes and corners (setup +9.9 ps,
hold +5.7 ps), but the electrical check failed one item::

    fail port_buffers: 16 ports meet logic with no buffer or pad between:
    scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

The flow buffers every port at the start of global placement. At that point
``scan_out`` is still tied low as in the RTL, so it gets no buffer, and the
stitching that follows drives each port straight from the AND gate at the
chain end. The lane's hook after global placement now puts a ``BUFx2`` (RVT)
between each gate and its port, placed at the pin and legalized with the rest.
The stitching script was left as it is, because the top uses it too.

The lane was run again from global placement. The new cells moved the
placement a little, so every later figure changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup WNS / TNS after placement, ideal clock
     - not kept
     - -17.9 / -533 ps
   * - setup WNS after the tree and repair, slow
     - +17.3 ps
     - +22.9 ps
   * - hold buffers after the tree / at global route
     - 3,008 / 1,706
     - 2,593 / 1,866
   * - global route overflow, first pass / final
     - 0 / 0
     - 1 / 0
   * - setup WNS at global route, slow
     - +11.8 ps
     - +17.3 ps
   * - detailed route violations
     - 0
     - 0
   * - final setup WNS, slow (flow's report)
     - +9.6 ps
     - +12.0 ps
   * - final hold WNS, fast (flow's report)
     - +3.6 ps
     - +5.8 ps
   * - design area, utilization
     - 20,373 um2, 71%
     - 20,306 um2, 70%

The first pass of global route left one M5 edge a track over at the column 1
edge macro (run 06 has the details), and the incremental routes after repair
cleared it. The flow's final report reads one set of parasitics for both
corners, so sign-off's own figures (run 08) are the ones to use.

The tree of ``scan_en`` has about 3,500 buffers and inverters in 12 levels,
with at most 41 scan enable pins on a net. It is this large because the flow
constraints time ``scan_en`` at the mission clock with half the period outside
the lane (run 03).

Not checked: the placement report of run 06 was overwritten by this run
before its slack was noted.
