Top runs 09 and 10: port buffers, credit return, weak repeaters
===============================================================

Run 09 left the flow's port buffers out (``DONT_BUFFER_PORTS``). The
feed-through from ``rst_n`` to ``s_axis_tready`` went from -59.7 to
-27.0 ps, and the ``s_axis`` inputs gained 40 ps. The credit return, free of
any region since run 08, was placed at x = 395 um, and its path to the ready
register at x = 42 um then failed::

     92.47   92.47 ^ u_collector.credit_return$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     89.12  181.59 v rebuffer1404/Y (INVx2_ASAP7_75t_R)
     51.63  233.21 ^ rebuffer10568/Y (INVxp33_ASAP7_75t_L)
     26.91  260.12 v rebuffer10570/Y (INVxp33_ASAP7_75t_L)
     ...
    741.27 data arrival time   -61.12 slack

Its input path from ``m_axis_tready`` had 219.7 ps to spare at the same
time. Two causes were fixed in run 10. The credit return got a region of its
own in the middle of the spine (x = 239 to 279 um), which shares the 430 um
between its two paths. The timing repair after placement had driven the
crossing with INVxp33 cells, which the platform bars, because that step of
the stock flow does not set the barred cells again. ``repair_timing.tcl``
now sets them before the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
     - Run 10
   * - setup WNS / TNS, ``scan_en`` and ``test_mode`` at 0 (ps)
     - -62.8 / -853
     - -61.1 / -945
     - -118.9 / -491
   * - setup WNS / TNS, all paths (ps)
     - -249.8 / -245,078
     - -266.7 / -288,338
     - -271.2 / -344,127
   * - hold WNS, ideal clocks (ps)
     - +19.7
     - +22.1
     - +16.5
   * - global route overflow
     - 111
     - 382
     - 447
   * - setup WNS / TNS on global routes, test controls at 0 (ps)
     - -359.3 / -20,288
     - -290.7 / -32,899
     - -194.0 / -9,841
   * - repair buffers after placement
     - 3,236
     - 2,342
     - 4,868

In run 10 the credit path met and the repeaters on global routes improved
by about 100 ps, but a scan input failed: ``scan_in[4]`` to its first flop
in the collector counters (-118.9 ps). The top chains are strips of equal
flop count from west to east, and since the collector holds most of the top
flops, chains 3 to 5 start east of the middle. Their ports had been held over
lane 2. Run 11 lets the top chain ports use the whole south edge.
