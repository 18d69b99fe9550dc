Top run 01: first placement
===========================

The first top layout was run on a netlist synthesized from the current RTL
with the project's synthesis script and ``constraints/spf_top.sdc``, with the
lane as a black box (30,983 cells, 9,485 flops). No lane abstract had been
written yet, so the lanes were placed from a stand-in abstract of the planned
outline (249.048 x 129.87 um, pins on M5 along the south edge, supply pins on
M6) and a stand-in timing view (inputs 45 ps setup, outputs 85 ps after the
clock). Every figure here rests on those stand-ins and is an estimate.

The run went through the floorplan (spine 100 um), lane and staging macro
placement, rows and taps, the power grid with bumps, the scan flop swap,
timing-driven global placement, pin placement, chain stitching, repair of
slew and capacitance, and detailed placement. Timing repair was not yet part
of the placement stage. Global routing ran in a separate session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, slow corner, all paths
     - -924.7 ps / -407,966 ps
   * - hold WNS, slow corner, ideal clocks
     - +28.4 ps
   * - global route overflow
     - 13,984 (M6 9,891, M2 2,440, M4 1,608)
   * - cells after repair
     - 50,771 instances, 898 repair buffers
   * - design area, row utilization
     - 149,966 um2 with lanes and macros, 40.0%

Congestion
----------

The global router could not finish. It reported the cause directly::

    [WARNING GRT-1285] 1804 nets must cross the edge of the area from (0.0, 0.0)
    to (116.8, 369.9) um, but at these settings the router counts 1681 tracks
    across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (126.5, 151.6) (128.8, 153.9) um: 139% of what
    detailed routing can fill; 0.8% of the die is above 100%.

The cut lies across the edge macro of staging column 2 (x = 113 to 130 um).
The edge macros are 84 um tall in a 100 um spine, so where they stand M2 and
M4 keep only 16 um of height, and M6 alone runs over the macro. Everything the
ingress at the west end sends east crosses that cut: most of the 512 tuple
bits, the staging write data, and the broadcast bus of columns 0 to 2 on its
way to the east lanes. The middle of the spine, which is free of macros, was
not the bottleneck.

Fix: the spine was raised from 100 to 110 um (run 02). At about 48 usable
tracks per um of height on M2, M4 and M6 together (after the router's 25%
reduction), 10 um adds about 480 tracks across the wall, which brings the cut
to about 85% of its capacity. The die grows from 518.4 x 369.9 um to
518.4 x 379.89 um (1.36:1).

Timing
------

The worst paths were of four kinds:

* ``test_mode`` to ``scan_out[11]`` through the AND gate that ends each chain
  (-924.7 ps). The flow constraints time ``test_mode`` and ``scan_out`` with
  40% of 740 ps each, so this feed-through has no time at all, and in every
  sign-off mode ``test_mode`` is constant. The same holds for ``scan_in`` to
  the first flop of a chain (-84.6 ps).
* the 128-bit BIST compare of the edge collars into ``bist_fail``
  (-127.6 ps) through eight levels of AND4x1 and AND5x1 cells, which had not
  been sized for speed because the stage ran no timing repair.
* ``s_axis_tvalid`` and ``rst_n`` to the ready register (-149.0 and
  -164.9 ps), and ``rst_n`` to ``s_axis_tready`` (-34.5 ps). The placer had
  put these pins apart on the west edge.
* the ``m_axis`` output registers to their ports (-54.7 ps).

Fixes in run 02: timing repair after detailed placement was added to the
placement stage, the pins ``s_axis_tvalid``, ``s_axis_tuser``, ``rst_n`` and
``s_axis_tready`` were grouped on the west edge, and timing is also reported
with ``scan_en`` and ``test_mode`` held at 0. The test feed-through needs a
change in the flow constraints (not in the layout).
