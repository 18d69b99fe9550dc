Top run 13: first run on the synthesized top and the lane abstract
==================================================================

This run used the project's inputs for the first time: the top netlist in
``build/top/synth`` (31,137 cells, 9,578 flops), ``constraints/spf_top.sdc``
and the lane abstract and slow timing view in ``build/lane/views``. The lane
outline is 250.992 x 117.99 um, not the 249 x 130 um of the stand-in, and
``geometry.tcl`` derived the die from it without change: 522.288 x
356.13 um (1.47:1), channel 9.936 um, spine 109.89 um. The scripts are those
of run 12, run through ``make place-top``, ``congestion-top`` and
``pictures-top``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (stand-ins)
     - Run 13
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -26.9 / -376
     - -130.1 / -7,283
   * - setup WNS / TNS, all paths (ps)
     - -250.7 / -32,601
     - -130.1 / -83,547
   * - hold WNS, ideal clocks (ps)
     - +17.9
     - +24.2
   * - global route overflow
     - 274
     - 2,206 (M6 632, M4 508, M2 470, M5 288, M7 272)
   * - tightest global route area
     - 102%
     - 126%, 0.3% of the die above 100%
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -189.6 / -8,404
     - -242.7 / -41,035
   * - design area
     - 149,780 um2
     - 141,160 um2

Worst placed slack by kind of path, test controls at 0:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - ``rst_n`` to collector registers (``m_axis_tkeep[19]``)
     - -130.1
   * - ``m_axis_tready`` to the ``m_axis`` output registers
     - -115.3
   * - register to register (``u_ingress.tuple_beat`` to the queue count)
     - -70.7
   * - ``scan_in[43]`` to ``u_lane1/scan_in[15]``
     - -41.9
   * - ``rst_n`` to ``s_axis_tready``
     - -29.6
   * - out of the lanes (``u_lane2/match_valid``)
     - -23.0
   * - ``s_axis_*`` to the ingress
     - -21.8

The two worst groups are set by the collector RTL, not by distance alone:

* ``rst_n`` enters at the west edge (y = 134.2 um) and clears the collector
  output stage 520 um away, through 17 repeaters (-130.1 ps).
* ``m_axis_tready`` (330 ps of input delay) enables all 290 output registers
  through a buffer tree of five levels and the output multiplexer, so the
  path takes 440 ps where 358 ps remain (-115.3 ps). Its pin stood in the
  lower corner of the east edge (y = 130.7 um), while the register bank spans
  the height of the spine.

The overflow lies almost all in one place, x = 440 to 480 um and y = 120 to
140 um: the band between the pin edge of ``u_lane3`` and the edge macro of
staging column 4, 13 um high. 1,610 of the 2,206 are horizontal (the slot 2
and 3 results and the queue on their way to the east edge), and 596 are
vertical, at the column 4 pins of ``u_lane3`` (191 pins in 40 um). The
stand-in lane had its pins spread more evenly.

Run 14 puts the ``m_axis`` stream controls at the middle of the east edge.
The collector changes were asked for.

Run 14
------

Run 14 placed ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and
``m_axis_tuser`` within 5 um of the middle of the east edge. The
``m_axis_tready`` path did not improve (-122.7 ps), because the buffer tree
to the 290 registers and the output multiplexer take the time, not the pin
wire. Placed WNS with the test controls at 0 was -141.6 ps (TNS -10,039 ps),
hold +24.3 ps, and the overflow 1,663 (115% at worst). The change was taken
back, and the pin plan of run 13 stands.

The congestion map of run 13 (``build/top/3_6_place_repair_timing_congestion.png``)
shows the lower half of the spine and the band under the north lanes busy
from end to end, and the middle band, between the staging macros, lightly
used. Neither the detailed router nor a drop analysis was run.
