Runs lane-20 to lane-21 and top-43 to top-44: release 1.1 from clean checkouts
==============================================================================

``make signoff`` ran twice from a fresh clone with an empty build folder,
the pinned thread counts of ``tools/tools.mk`` and the sign-off command at
version 1.6d, each alone on the machine:

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - Started, ended
     - Minutes
   * - lane-20, top-43
     - 0a0b44d, the first with the M8 and M9 straps added after routing
     - 21:32, 22:41
     - 68.7
   * - lane-21, top-44
     - f9471f0 (tag v1.1)
     - 23:12, 00:25
     - 72.0

The two commits build the same design: the later ones change the CI job
count, the drop map, the pending row's text and the documents. Steps of run
top-43:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis of both levels, lane and top to GDS with the ECO and the added straps
     - 6.4
   * - whole sign-off of the lane
     - 19.9
   * - whole sign-off of the top (its DRC check 38 of them)
     - 38.1
   * - flat timing, targets, drop stand-in, floorplan, four-state and scan checks
     - 4.4

At most 29.2 GB of the machine's 47 GB were in use (the top's sign-off at
twelve jobs).

Verdicts, the same in both builds::

    SIGNOFF PASS spf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spf_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The only open item is the row ``spf_top:ir`` of ``signoff/pending``, the
sign-off command's drop analysis of the top (run records ir-01 and ir-02)::

    drop/VDD fail 4.1649 % (at most 2.2), 29.2 mV at u_lane3 (391.608, 64.456)
    drop/VSS fail 3.9681 % (at most 2.2), 27.8 mV at u_lane2 (130.68, 64.84)

Repeatability
-------------

The two builds, of commits 0a0b44d and f9471f0 in two folders, gave the
same files byte for byte (SHA-256 of each):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - lane netlist of synthesis
     - bca137afe0c3cbe8
   * - lane final DEF / netlist / SPEF
     - d11c126ccb9c1d23 / d5925984ea20fcf3 / 83e765fb75be9c57
   * - lane abstract / timing view at SS
     - fd7321e7a2d6085e / 2f6a4b8b8380211a
   * - top netlist of synthesis
     - 0098adaee6006ee9
   * - top placed DEF / routed DEF
     - 61331ee17f29a686 / 5d216720b80b7d72
   * - top final DEF / netlist / SPEF
     - bf591d982ddbe331 / 422eeeeebe8fa96e / 20d4d363ebef2560

The GDS files differ only in the date of their header, as in release 1.0.
Earlier builds kept no such sums, so the files of release 1.0 were not
compared byte for byte with these. Its synthesized cells, placed cells, cell
area, wire length, global route overflow and setup slack are the same as
here; the figures that the added straps move are below.

The sign-off command's ``record`` check passed at both levels in both
builds (19 of 19 figures within 2% of ``runs/signoff.csv``). The lane's
figures are those of run lane-19; of the top's, the added straps moved hold
at FF from +8.146 to +8.247 ps and the power from 522.25 to 522.26 mW, and
nothing else that is recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (runs lane-20, lane-21)
     - Top (runs top-43, top-44)
     - Top, release 1.0 (run top-42)
   * - setup, SS / hold, FF
     - +25.7 ps / +7.2 ps
     - +21.3 ps / +8.2 ps
     - +21.3 ps / +8.1 ps
   * - port register skew, SS / TT / FF
     - 9.2 ps at SS
     - 27.7 / 20.5 / 19.2 ps
     - 26.9 / 20.0 / 18.7 ps
   * - mean clock arrival at the port registers, SS / TT / FF
     - 210.4 ps at SS
     - 374.0 / 273.5 / 218.8 ps
     - 366.8 / 268.6 / 215.0 ps
   * - static drop, sign-off
     - 0.20%
     - 4.16% VDD, 3.97% VSS (open, tool item)
     - 4.83% VDD, 4.97% VSS
   * - static drop, stand-in
     - -
     - 1.33% VDD, 1.49% VSS
     - 1.51% VDD, 1.96% VSS
   * - bump pins, VDD / VSS
     - -
     - 378 / 351
     - 189 / 171
   * - power, bench workload at TT
     - 101.3 mW
     - 522.3 mW
     - 522.2 mW
   * - lines / branches covered
     - 100% / 100%
     - 100% / 98.9%
     - 100% / 98.9%
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 90%
     - 100% / 90%
   * - cells placed, cell area
     - 38,196
     - 71,220, 9,715.4 um2
     - 71,220, 9,715.4 um2
   * - DRC (rule deck on a sample of windows), router violations
     - clean, 0
     - clean, 0
     - clean, 0

The project's own checks, the same in both builds::

    flat_timing: func SS setup WNS 18.2 ps TNS 0.0 ps, hold WNS 20.5 ps
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    flat_timing: shift SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 29.7 ps
    flat_timing: shift FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 11.2 ps
    check_targets: FAIL ir VDD: lane 0.197% + top 4.165% = 4.362%, limit 3.0%
    check_targets: FAIL ir VSS: lane 0.203% + top 3.968% = 4.171%, limit 3.0%
    check_targets: pass slvt top: 1258 of 71220 cells, 1.8%, limit 25.0%
    lane_pin_drop: VDD worst drop 9.29 mV, 1.33%
    lane_pin_drop: VSS worst drop 10.40 mV, 1.49%
    lane_pin_drop: pass, worst drop 1.49%, limit 2.2%
    check_floorplan: lane 8 passed, 0 failed
    check_floorplan: top 11 passed, 0 failed
    check_scan: 76 of 76 chains shift as mapped, longest 895 flops, 0 failures

Flat timing passes in every mode at SS and FF (bist as func). The
four-state reset check passes. ``make signoff`` exits with an error because
``make check-targets`` fails the shared drop budget on the sign-off figure,
the listed miss that follows from the open drop item; with the stand-in's
figure the sum is 1.69% (0.20% + 1.49%).

What the added straps changed
-----------------------------

Between release 1.0 and these runs only the final stage of the top
changed; its placement, clock tree, ECO and wires match those of run top-42
by every figure that the runs report (global route overflow 314, the same
cells, area, wire length and setup slack). The straps
lie over the M7 wires, and the extraction gives those wires more
capacitance: the clock reaches the port registers 4 to 7 ps later, and the
latest of them 0.8 ps further from the mean at SS, behind the output gate
that the ECO may not move (review rows C9 and C12). Flat setup at SS went
from +19.4 to +18.2 ps; sign-off setup did not move. See run record ir-02.

Not run here
------------

* ``make handoff`` ran after the second build on the same build folder (see
  the hand-off record handoff-02).
* The antenna check has nothing to judge (the kit has no antenna rules), and
  the DRC deck runs on a sample of windows, as every earlier run.
* The sign-off command's release run (``--release``) was not run; it allows
  nothing open.
