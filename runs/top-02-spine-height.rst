Top run 02: taller spine
========================

Run 01 could not route globally across the staging edge macros of the west
columns. This run raised the spine from 100 to 110 um (109.89 um in whole
rows), which makes the die 518.4 x 379.89 um. It also added timing repair
after detailed placement to the placement stage, and grouped
``s_axis_tvalid``, ``s_axis_tuser``, ``rst_n`` and ``s_axis_tready`` on the
west edge. Netlist, constraints and the stand-in lane views are those of
run 01, so the figures remain estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - setup WNS / TNS, all paths (ps)
     - -924.7 / -407,966
     - -342.1 / -488,619
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - not measured
     - -77.0 / -625
   * - hold WNS, ideal clocks (ps)
     - +28.4
     - +29.0
   * - global route overflow
     - 13,984
     - 1,505 (M6 1,145, M4 223, M2 117)
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - not measured
     - -306.2 / -5,778
   * - repair buffers after placement
     - 898
     - 1,083 and 3,969
   * - row utilization
     - 40.0%
     - 35.9%

The cut across the west wall no longer fails outright, but the overflow
still sits on it::

    [INFO GRT-9011] Tightest area (126.5, 166.4) (128.8, 168.7) um: 104% of what
    detailed routing can fill; 0.0% of the die is above 100%.

Binned by 20 x 10 um, most of the 1,505 lies over the column 2 edge macro
(x = 113 to 130 um) and its pin channel. The power grid took part of that
capacity. The M2 rails climbed to the M7 straps in one stack, which puts a
pad on M4 and on M6 at every rail under every strap. Over the staging macros
the stack from their M4 pins did the same. About a quarter of the M6 tracks
were closed at each strap column, and every east-west wire has to pass each
column. Run 03 changes the grid.

Timing with the test controls held at 0 was limited by the input ports. The
worst paths run from ``rst_n`` (296 ps of input delay) into the ingress port
registers, through the handshake that ``rst_n`` gates, with 12 cells and a
fanout tree to about 600 registers (-77.0 ps). ``rst_n`` also reaches the
``m_axis`` output registers of the collector at the east end of the spine
(-13.4 ps), because the collector takes the reset pin as well as the
registered reset.

On global routes the worst path is the tuple from the ingress to the far
lane (``u_ingress.slot_code[456]`` to ``u_lane3/tuple_code[96]``, -306 ps),
driven by INVx1 and INVx3 repeaters that the placement repair sized on
placement wire estimates. This is the crossing of about 540 um that the
specification budgets in one cycle. It is left to the repair after global
routing, and is the first path to watch there.
