Top run 04: opcode bits beside the ready logic
==============================================

This run added ``s_axis_tdata[7:0]`` to the pin group of ``s_axis_tvalid``,
``s_axis_tuser``, ``rst_n`` and ``s_axis_tready`` on the west edge, because
the stop decode of the ready register reads the opcode of the beat at the
port. Everything else is as in run 03.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -49.0 / -93
     - -133.0 / -408
   * - setup WNS / TNS, all paths (ps)
     - -355.7 / -335,932
     - -360.6 / -349,698
   * - hold WNS, ideal clocks (ps)
     - +30.0
     - +29.4
   * - global route overflow
     - 230
     - 136 (M6 104, M4 26, M2 6)
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -244.1 / -3,303
     - -244.1 / -6,794

The pins now stand together (``s_axis_tvalid`` at y = 148.48 um,
``s_axis_tdata[5]`` at 149.63 um), but the worst path got longer, not
shorter::

    300.00  300.00 v input external delay
     10.87  310.87 v s_axis_tdata[5] (in)
     ...
     68.50  482.86 ^ rebuffer18802/Y (INVx1_ASAP7_75t_SL)
     63.21  546.07 v rebuffer18803/Y (INVx1_ASAP7_75t_SL)
     ...
     92.76  747.58 v rebuffer24177/Y (INVx1_ASAP7_75t_SL)
    825.63 data arrival time   -132.97 slack

A query of the placement showed why. The ready register and the credit
counter stood at x = 288 to 315 um, about 290 um east of their pins. They
also take the credit return of the collector, east of the middle, and the
placer had set them between the two. The inputs from the port, which arrive
with 300 ps spent, then ran the whole way through repeaters, while the
credit return, a register path with the full cycle, was short.

The pin group stays. Run 05 keeps the ready registers at the pins with a
placement region.
