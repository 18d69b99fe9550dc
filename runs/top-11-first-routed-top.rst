Top run 11: first routed top and GDS
====================================

This run took the top through the whole flow for the first time, with the
placement density at 0.30 and without the design repair after global
routing (run 10). It wrote ``6_final.gds`` with the four lanes merged in
from ``build/lane/flow/results/asap7/spf_lane/base/6_final.gds``, and the
staging macros as empty cells. Sign-off ran with ``--only timing,layout``.

Lane clock pins
---------------

With the cells spread, the tree grew to a mean arrival of 484.8 ps at the top
registers (slow corner), and the west lanes came out early::

    cts: slow corner, u_lane0 registers -35.6 ps from the top mean
    cts: slow corner, u_lane2 registers -37.1 ps from the top mean

The tree builder balances each lane pin against the insertion delay of the
lane view, but it does not aim at the mean of the top registers. The hook
after the tree (``post_cts.tcl``) now puts a ``BUFx2_ASAP7_75t_R`` in front of
the clock pin of each lane whose registers are more than 15 ps early at the
slow corner, and keeps it from the repair.

.. list-table::
   :header-rows: 1

   * - Lane registers from the top mean (ps)
     - Slow, before
     - Slow, after
     - Fast, after
   * - ``u_lane0``
     - -35.6
     - -3.1
     - -3.1
   * - ``u_lane1``
     - +11.0
     - +11.0
     - +12.6
   * - ``u_lane2``
     - -37.1
     - -5.1
     - -5.3
   * - ``u_lane3``
     - +17.8
     - +17.8
     - +15.2

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow (all gcell edges with free tracks)
     - 314
   * - router violations, sign-off
     - 0
   * - setup, func, SS (ns)
     - -0.202, 438 of 26,513 endpoints
   * - ``rst_n`` to ``s_axis_tready``, SS (ns)
     - -0.158
   * - hold, func, FF (ns)
     - -0.018, 15 endpoints (``scan_in`` to the first flops)
   * - port register skew, SS (ns)
     - 0.050 against 0.037, 41 of 844 registers
   * - static drop, VDD / VSS
     - 4.28% / 4.24% against 2.2%
   * - ports that meet logic without a buffer
     - 104
   * - clock slew at the registers, TT (ps)
     - 31.8
   * - power (mW)
     - 117.7, of which 90.5 in the macros

The worst setup paths start at the BIST sequencer's collar select
(``u_bist_seq.bist_mode``) and at the staging BIST write data, and end at the
256 data pins of ``u_bounds_ram``. They are register paths with the full
cycle. The repair log showed why they stayed open::

    [INFO LPN-0116] The worst path runs from rst_n to s_axis_tready, with slack -305.211.
    [WARNING RSZ-0062] Unable to repair all setup violations.

The repair takes the feed-through, which cannot close, and the setup of
``scan_en`` into the clock gate test enables (-308 ps in the flow, where
``scan_en`` is free) as its measure and stops early. Run 12 leaves both out
of the setup repair.

The drop lies at the centres of the staging accept macros (30 mV at column 4,
VDD), which take their supply from the M5 straps that cross their M4 bars.
The flow's own report put the router's four markers on the ``clk`` and
``rst_n`` pins, which were drawn 0.064 um wide on M7, where the width table
allows 0.032 or 0.16 um. Sign-off found none, but the pins are drawn at
0.032 um from run 12 on.

Not checked: drc, lvs and the other checks of a whole run. The 64
``scan_out`` ports of the lane chains are unconstrained in every mode,
because the lane view has no timing arc to ``scan_out``.
