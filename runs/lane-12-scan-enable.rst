Lane run 12: scan enable at shift speed
=======================================

In the flow mode of ``constraints/spf_lane.sdc``, ``scan_en`` was free and
timed at the mission period of 740 ps, with half of it given to the top. To
reach the 13,396 SE pins of the scan flops and clock gates in time, the
resizer built a tree of 3,495 buffers and inverters in run 07. No sign-off
mode needs that speed: func, bist and capture held ``scan_en`` at 0, and
shift held it at 1.

The flow mode now gives the paths from ``scan_en`` a setup multicycle of 13
cycles, which is what one shift period of 10 ns holds at 740 ps, and a hold
multicycle of 12, so the hold check stays at the launch edge and the hold
repair of ``scan_en`` is kept. The sign-off modes are unchanged. Because
synthesis reads the same file, the lane was synthesized again (27,927 cells,
17,929.0 um2, 0.3 um2 more than before, so the outline stands).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 10
   * - buffers and inverters in the ``scan_en`` tree
     - 3,495
     - 760
   * - SE pins reached
     - 13,396
     - 13,396

The tree was counted from the final DEF of each run, following ``scan_en``
through every buffer and inverter to the SE pins.

No sign-off mode timed the new tree then: shift holds ``scan_en`` at 1 by
case analysis, which starts no path at the port, so run 13 did not time it.
From release 1.6 the ``capture`` mode leaves ``scan_en`` free and times the
tree at 10 ns with half the period outside the lane. On the spared lane (run
lane-spares-07) the 13,396 SE pins of the tree keep +4,083.0 ps of setup at
SS and +12.7 ps of hold at FF (run record scan-01).
