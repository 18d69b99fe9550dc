Top runs 05 and 06: regions for the port-side registers
=======================================================

Run 04 showed that registers fed from ports with large input delays were
placed far from their pins. Two placement regions (``regions.tcl``, before
the first global placement) were added, one in each run. Both are inclusive,
so other cells may share them.

* Run 05: ``ingress_ready``, x = 1.1 to 45.2 um, y = 135.0 to 165.0 um, with
  the 20 ready, credit, stop and beat-valid registers of the ingress.
* Run 06: ``result_output``, the east 45 um of the spine over its full
  height, with the 281 ``m_axis`` output registers, the output keep, the
  queue count and its pointers, and the credit return.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
     - Run 06
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -133.0 / -408
     - -63.5 / -214
     - -127.4 / -1,239
   * - setup WNS / TNS, all paths (ps)
     - -360.6 / -349,698
     - -381.7 / -284,306
     - -227.2 / -246,954
   * - hold WNS, ideal clocks (ps)
     - +29.4
     - +25.7
     - +25.8
   * - global route overflow
     - 136
     - 264
     - 51
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -244.1 / -6,794
     - -311.9 / -16,445
     - -301.3 / -35,295

In run 05 the ready register moved to x = 43 um, beside its pins, and every
``s_axis`` path met. The worst path moved to the other interface,
``m_axis_tready`` (330 ps of input delay) through eleven cells into the
queue count of the collector (-63.5 ps), so run 06 added the output region.

In run 06 every ``m_axis`` path met, but the worst paths were then the scan
inputs, for example ``scan_in[4]`` to the first flop of top chain 4
(-127.4 ps). The pin placer runs before the chains are stitched, so it had
placed the scan ports without knowing their loads. Run 07 places them again
after stitching.

The overflow moves with the placement from run to run (51 to 264) and stays
under 0.1% of the die, with no gcell above 105%. The east region raised the
wire length from the lanes to the output registers, which shows in the
timing on global routes.
