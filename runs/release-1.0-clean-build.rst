Runs lane-19 and top-42: release 1.0 from a clean checkout
==========================================================

``make signoff`` ran on commit e7cd0d6 (tag v1.0) in a fresh clone, with
an empty build folder, the pinned thread counts of ``tools/tools.mk`` and
the sign-off command at version 1.6d. It started at 17:48 and ended at
19:02, 73.5 minutes in all:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis of both levels, lane and top to GDS with the ECO
     - 6.5
   * - whole sign-off of the lane
     - 26
   * - whole sign-off of the top (its DRC check 37 of them)
     - 37
   * - flat timing, targets, drop stand-in, floorplan, four-state and scan checks
     - 4

Verdicts::

    SIGNOFF PASS spf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spf_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The only open item is the row ``spf_top:ir`` of ``signoff/pending``, the
sign-off command's drop analysis of the top (run record ir-01)::

    drop/VDD fail 4.8287 % (at most 2.2), 33.8 mV at u_lane2 (130.68, 64.456)
    drop/VSS fail 4.9684 % (at most 2.2), 34.8 mV at u_lane2 (130.68, 64.84)

Repeatability
-------------

The top's final DEF and netlist are byte for byte those of run top-41, which
was laid out in another folder, and the lane's figures are those of run
lane-18. The GDS files differ only in the date of their header. The
sign-off command's ``record`` check passed at both levels (19 of 19 figures
within 2% of ``runs/signoff.csv``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (run lane-19)
     - Top (run top-42)
   * - setup, SS / hold, FF
     - +25.7 ps / +7.2 ps
     - +21.3 ps / +8.1 ps
   * - port register skew, SS / TT / FF
     - 9.2 ps at SS
     - 26.9 / 20.0 / 18.7 ps
   * - mean clock arrival at the port registers, SS / TT / FF
     - 210.4 ps at SS
     - 366.8 / 268.6 / 215.0 ps
   * - static drop, sign-off
     - 0.20%
     - 4.83% VDD, 4.97% VSS (open, tool item)
   * - power, bench workload at TT
     - 101.3 mW
     - 522.2 mW
   * - lines / branches covered
     - 100% / 100%
     - 100% / 98.9%
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 90%
   * - cells placed, cell area
     - 38,196
     - 71,220, 9,715.4 um2
   * - DRC (rule deck on a sample of windows), router violations
     - clean, 0
     - clean, 0

The project's own checks::

    flat_timing: func SS setup WNS 19.4 ps TNS 0.0 ps, hold WNS 20.6 ps
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.1 ps
    flat_timing: shift SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 29.7 ps
    flat_timing: shift FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 11.2 ps
    check_targets: FAIL ir VSS: lane 0.203% + top 4.968% = 5.171%, limit 3.0%
    check_targets: pass slvt top: 1258 of 71220 cells, 1.8%, limit 25.0%
    lane_pin_drop: VSS worst drop 13.70 mV, 1.96%
    lane_pin_drop: pass, worst drop 1.96%, limit 2.2%
    check_floorplan: lane 8 passed, 0 failed
    check_floorplan: top 11 passed, 0 failed
    check_scan: 76 of 76 chains shift as mapped, longest 895 flops, 0 failures

Flat timing passes in every mode at SS and FF (bist as func). The
four-state reset check passes. ``make signoff`` exits with an error because
``make check-targets`` fails the shared drop budget on the sign-off figure
(5.17% against 3%), the listed miss that follows from the open drop item;
with the stand-in's figure the sum is 2.16%.

Not run here
------------

* ``make handoff`` ran after this on the same build (see the hand-off record).
* The antenna check has nothing to judge (the kit has no antenna rules), and
  the DRC deck runs on a sample of windows, as every earlier run.
