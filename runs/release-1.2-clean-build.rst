Runs lane-22, top-45 and eco1-13: release 1.2 from a clean checkout
===================================================================

``make signoff`` ran on commit 57cef8f from a fresh clone with an empty
build folder, with the pinned thread counts of ``tools/tools.mk`` and the
sign-off command at version 1.6d, from 05:06 to 06:34 (88.3 minutes). It
built the lane, the frozen top of release 1.1 and the ECO top, ran the
whole sign-off of each, and then the project's checks on the frozen top
and on the ECO top. The later commits of release 1.2 change the hand-off's
timing summary, the documents and the records.

A first CI rehearsal was started beside it at 06:09. With both at their
largest the machine ran out of its 47 GB, and the kernel killed the ECO
top's sign-off run at about 06:25 and one flat timing session of the ECO
checks that followed. The CI rehearsal was stopped, and the same sign-off
command (``signoff run signoff/spf_top_eco1.toml -j 12 --out
build/signoff/spf_top_eco1``) and ``make eco1-checks`` were run again alone
on the same build folder, from 06:34 to 07:41. The figures of run eco1-13
and of the ECO checks below are from that second run. The CI rehearsal was
made afterwards (run record ci-02).

Steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Minutes
   * - synthesis of both levels, lane and frozen top to GDS, the ECO stage and its final stage
     - 05:06
     - 8.7
   * - whole sign-off of the lane (run lane-22)
     - 05:15
     - 24
   * - whole sign-off of the frozen top (run top-45)
     - 05:39
     - 37
   * - whole sign-off of the ECO top (killed when the memory ran out, see above)
     - 06:16
     - -
   * - the project's checks on the frozen top
     - 06:26
     - 5
   * - whole sign-off of the ECO top (run eco1-13), again and alone
     - 06:34
     - 40
   * - the project's checks on the ECO top (``make eco1-checks``), again
     - 07:36
     - 4.5

Verdicts::

    SIGNOFF PASS spf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spf_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN spf_top_eco1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The open item at both tops is the sign-off command's drop analysis (rows
``spf_top:ir`` and ``spf_top_eco1:ir`` of ``signoff/pending``, run records
ir-01 and ir-02)::

    drop/VDD fail 4.1649 % (at most 2.2), 29.2 mV at u_lane3 (391.608, 64.456)
    drop/VSS fail 3.9681 % (at most 2.2), 27.8 mV at u_lane2 (130.68, 64.84)

The same figures at both tops, to the last digit: the ECO top has the
frozen top's grid, bumps and lanes.

The ``record`` check passed at all three levels (19 of 19 figures within 2%
of ``runs/signoff.csv``). The lane's and the top's rows for timed endpoints
and exceptions were recorded again for the capture mode before this build
(commit 62e1ac9), and the ECO top's rows from run eco1-12.

The frozen release 1.1 rebuilds byte for byte
---------------------------------------------

SHA-256 of each file, first 16 digits. The release 1.1 column is that of
run record release-1.1-clean-build (runs lane-21 and top-44).

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1
     - This build
   * - lane final DEF / netlist / SPEF
     - d11c126ccb9c1d23 / d5925984ea20fcf3 / 83e765fb75be9c57
     - d11c126ccb9c1d23 / d5925984ea20fcf3 / 83e765fb75be9c57
   * - top netlist of synthesis
     - 0098adaee6006ee9
     - 0098adaee6006ee9
   * - top placed DEF / routed DEF
     - 61331ee17f29a686 / 5d216720b80b7d72
     - 61331ee17f29a686 / 5d216720b80b7d72
   * - top final DEF / netlist / SPEF
     - bf591d982ddbe331 / 422eeeeebe8fa96e / 20d4d363ebef2560
     - bf591d982ddbe331 / 422eeeeebe8fa96e / 20d4d363ebef2560

The ECO's own results repeat too: the patched synthesis (401224b2cf9ee6cb),
the edits of the cone script (e148b1684cad58b7), and the ECO top's final
DEF, netlist and SPEF (ab3ccdae575f3964 / a6eb5cd734bacf38 /
89cb834a4c32962b) are those of run eco1-12, made in the development build
folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (run lane-22)
     - Frozen top (run top-45)
     - ECO top (run eco1-13)
   * - setup, SS / hold, FF
     - +25.7 ps / +7.2 ps
     - +21.3 ps / +8.2 ps
     - +21.3 ps / +8.2 ps
   * - capture, setup SS / hold FF
     - +3,266.7 ps / +7.2 ps
     - +1,877.3 ps / +8.2 ps
     - +1,877.3 ps / +8.2 ps
   * - port register skew, SS
     - 9.2 ps
     - 27.7 ps
     - 27.7 ps
   * - power, bench workload at TT
     - 101.3 mW
     - 522.26 mW
     - 522.29 mW
   * - cell area
     - 7,483.2 um2
     - 9,715.4 um2
     - 9,722.8 um2
   * - timed endpoints, exceptions
     - 111,063, 6
     - 116,455, 8
     - 116,455, 8
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - -
     - -
     - 102, 11, 29, 0; 211 (goals: at most 171 added, 0 moved, 240 rerouted)

The project's own checks on the ECO top (``make eco1-checks``)::

    flat_timing: func SS setup WNS 18.1 ps TNS 0.0 ps, hold WNS 20.5 ps
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    flat_timing: shift SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 29.7 ps
    flat_timing: shift FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 11.2 ps
    flat_timing: capture SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 20.5 ps
    flat_timing: capture FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    check_targets: FAIL ir VDD: lane 0.197% + top 4.165% = 4.362%, limit 3.0%
    check_targets: FAIL ir VSS: lane 0.203% + top 3.968% = 4.171%, limit 3.0%
    check_targets: pass port window SS: 27.7 ps from the mean of 374.0 ps, limit 30 ps
    check_targets: pass port window TT: 20.5 ps from the mean of 273.5 ps, limit 30 ps
    check_targets: pass port window FF: 19.1 ps from the mean of 218.8 ps, limit 30 ps
    check_targets: pass slvt top: 1303 of 71311 cells, 1.8%, limit 25.0%
    lane_pin_drop: VDD worst drop 9.29 mV, 1.33%
    lane_pin_drop: VSS worst drop 10.40 mV, 1.49%
    lane_pin_drop: pass, worst drop 1.49%, limit 2.2%
    check_floorplan: top 11 passed, 0 failed
    BENCH PASS
    check_scan: 76 of 76 chains shift as mapped, longest 895 flops, 0 failures
    scan_capture: PASS 62778 flops compared, 0 mismatches, 0 unknown, 40872 held by closed clock gates
    def_layers: 211 nets routed differently

Flat timing passes in bist as in func. ``BENCH PASS`` is the four-state reset
bench on the patched RTL. The floorplan and scan check ran on the ECO top's
final DEF, since the ECO has no placed stage of its own.

On the frozen top the same checks gave the figures of release 1.1, and
flat timing and scan capture in the capture mode::

    flat_timing: func SS setup WNS 18.2 ps TNS 0.0 ps, hold WNS 20.5 ps
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    flat_timing: capture SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 20.5 ps
    flat_timing: capture FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    check_targets: pass port window SS: 27.7 ps from the mean of 374.0 ps, limit 30 ps
    check_targets: pass port window TT: 20.5 ps from the mean of 273.5 ps, limit 30 ps
    check_targets: pass port window FF: 19.2 ps from the mean of 218.8 ps, limit 30 ps
    lane_pin_drop: pass, worst drop 1.49%, limit 2.2%
    check_floorplan: lane 8 passed, 0 failed
    check_floorplan: top 11 passed, 0 failed
    check_scan: 76 of 76 chains shift as mapped, longest 895 flops, 0 failures
    scan_capture: PASS 62778 flops compared, 0 mismatches, 0 unknown, 40872 held by closed clock gates

The four-state reset check passed (``BENCH PASS``). Flat timing passed in
bist and shift as in func and capture.

``make signoff`` exits with an error because ``make check-targets`` fails
the shared drop budget on the sign-off figure at both tops, the listed miss
that follows from the open drop item; with the stand-in's figure the sum is
1.69% (0.20% + 1.49%).

What moved against release 1.1
------------------------------

Flat setup at SS went from +18.2 to +18.1 ps on the ECO top, on a path of
the frozen top that now drives the ECO's added wires; sign-off setup, hold
and the port registers did not move beyond their last digit. Power rose by
0.03 mW and cell area by 7.4 um2, for the 102 added cells.

Not run here
------------

* ``make handoff`` ran after this build on the same build folder (run
  record handoff-03).
* The antenna check has nothing to judge (the kit has no antenna rules), and
  the DRC deck runs on a sample of windows, as every earlier run.
* The sign-off command's release run (``--release``) was not run; it allows
  nothing open.
* Frozen, rebuilt and faults have nothing listed at the lane and the frozen
  top.
