Top run 10: taller spine, reset pin in the middle, placement density
====================================================================

This run started from a new synthesis of the top (``make synth-top``,
30,424 cells, 9,578 flops) after the collector change that puts the output
register behind clock gates. The die was raised to an aspect ratio of 1.40
(spine 126.9 um, die 522.288 x 373.14 um), ``rst_n`` moved to the south
edge beside ``clk``, and the top layout was run through ``top.mk`` with
content stamps, two corners (slow and fast, each with its lane view) and a
placement density of 0.50.

Placement and global route
--------------------------

The placed timing with the test controls held low was limited by one path::

    296.00  296.00 v input external delay
     27.75  323.75 v rst_n (in)
     98.36  422.11 v rebuffer70/Y (BUFx6f_ASAP7_75t_SL)
     ...
     23.34  681.82 v rebuffer40997/Y (BUFx6f_ASAP7_75t_SL)
    683.21 data arrival time        -265.21 slack (VIOLATED)

This is the AND gate in front of ``s_axis_tready``, which stands at the west
edge, now about 390 um of wire from the ``rst_n`` pin (123 um up the channel
and 260 um along the spine). The two port budgets leave 122 ps for it. No
placement closes it. The registers of the ingress that ``rst_n`` clears
directly missed by up to 112.6 ps. The repair after placement printed that
it took the clock to be out of reach and stopped early::

    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of
    the first steps over 10 % of the period would stay missed. Fewer steps
    were taken, ...

The global route overflowed by 2,098, almost all horizontal, in the lowest
20 um of the spine from x = 160 to 480 um. A count of the placed instances
by module showed the cause. Every module had settled in the lower half of
the spine (collector at a median y = 168.8 um, swap 160.9 um, ingress
146.3 um, in a spine from 123.1 to 250.0 um), and the upper half of the
middle stayed almost empty (``build/top/3_6_place_repair_timing_congestion.png``
of this run). The cells fill only about a sixth of the free rows, so the
density target was lowered on the same netlist and scripts.

.. list-table::
   :header-rows: 1

   * - ``PLACE_DENSITY``
     - Overflow
     - Tightest area
     - Setup TNS, test controls at 0 (ps)
   * - 0.50
     - 2,098
     - 110%
     - -7,521
   * - 0.40
     - 1,489
     - 114%
     - -1,243
   * - 0.35
     - 433
     - 106%
     - -2,836
   * - 0.30
     - 216
     - 104%
     - -5,414
   * - 0.25
     - 190
     - 102%
     - -7,824

0.30 was taken. Below it the overflow hardly falls and the timing gets worse.

Clock tree and global route
---------------------------

The tree builder balanced the lane clock pins against the insertion delay of
the lane view. At the slow corner the top registers had a mean arrival of
400.1 ps and the lane registers (pin arrival plus 208.8 ps) came 11.3 to
15.9 ps later. The 13 staging macro clock pins stayed on the clock net and
arrived from 396.3 to 421.5 ps, within the spread of the registers, so the
hold repair after the tree needed 2,486 buffers.

The global route stage then failed::

    [INFO RSZ-0037] Found 15975 long wires.
    [INFO RSZ-0038] Inserted 27725 buffers in 24202 nets.
    [ERROR GRT-0232] Routing congestion too high.

The design repair after global routing buffered 24,202 nets that broke no
limit, and the overflow rose from 2,538 to 46,629. ``SKIP_INCREMENTAL_REPAIR``
is set from run 11 on, so setup is repaired after the tree only.

Not checked: timing on global routes in this run. The ``rst_n`` to
``s_axis_tready`` path needs a change in the ingress or the reset
specification, because the RTL gates the port with the pin itself.
