Lane run 12: scan enable at shift speed
=======================================

In the flow mode of ``constraints/spf_lane.sdc``, ``scan_en`` was free and
timed at the mission period of 740 ps, with half of it given to the top. To
reach the 13,396 SE pins of the scan flops and clock gates in time, the
resizer built a tree of 3,495 buffers and inverters in run 07. No sign-off
mode needs that speed: func and bist hold ``scan_en`` at 0, and shift times
it at the 10 ns period.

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
through every buffer and inverter to the SE pins. The shift mode of the whole
sign-off run (run 13) times the new tree at 10 ns.
