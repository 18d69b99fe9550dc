Runs lane-spares-04 and top-spares-02: release 1.3 from a clean checkout
=========================================================================

``make signoff`` ran on commit 8a678e3 from a fresh clone with an empty
build folder, with the pinned thread counts of ``tools/tools.mk`` and the
sign-off command at version 1.6d, from 11:59:09 to 13:17:47 (78.6
minutes), with at most 33.1 GB in use on the machine. It built every
earlier database and the spared levels, showed the earlier releases' files
unchanged, ran the whole sign-off of the spared lane and the spared top one
after the other, and then the project's checks on the spared design. The
hand-off ran beside its first half in the development build (run record
handoff-04), held back by a watchdog outside the project whenever more than
40 GB were in use; it never was, and it ended at 12:47. No CI rehearsal ran beside it. The
later commits of release 1.3 change documents and records only.

Steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Minutes
   * - synthesis of both levels, the lane, frozen top and ECO top to GDS, the spare stages and their final stages
     - 11:59
     - 9.6
   * - ``make check-releases``
     - 12:08
     - 0.1
   * - whole sign-off of the spared lane (run lane-spares-04)
     - 12:09
     - 26.5
   * - whole sign-off of the spared top (run top-spares-02)
     - 12:35
     - 35.1
   * - the project's checks on the spared design (``make spares-checks``)
     - 13:10
     - 7.3

Verdicts::

    check_releases: PASS 13 files equal to releases 1.1 and 1.2
    SIGNOFF PASS spf_lane_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spf_top_spares (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which stands where the
command finds no lock beside the project; it passed in runs lane-spares-03
and top-spares-01, in the project's own checkout. The open item at the top
is the sign-off command's drop analysis, with the figures of releases 1.1
and 1.2 to the last digit (rows ``spf_top_spares:ir``, ``spf_top_eco1:ir``
and ``spf_top:ir`` of ``signoff/pending``, run records ir-01 to ir-03)::

    drop/VDD fail 4.165 % (at most 2.2), 29.2 mV at u_lane3 (391.608, 64.456)
    drop/VSS fail 3.9683 % (at most 2.2), 27.8 mV at u_lane2 (130.68, 64.84)

The record check passed at both levels against the rows that runs
lane-spares-03 and top-spares-01 wrote to ``runs/signoff.csv``.

Releases 1.1 and 1.2 rebuild byte for byte
------------------------------------------

``make check-releases`` compared the 13 files in
``runs/release-sums.sha256`` with the fresh build::

    check_releases: PASS 13 files equal to releases 1.1 and 1.2

They are the lane's final DEF, netlist and SPEF, the frozen top's
synthesized netlist, placed, routed and final DEF, final netlist and SPEF,
and the ECO top's synthesized netlist, final DEF, netlist and SPEF, whose
first 16 digits run records release-1.1-clean-build and
release-1.2-clean-build give.

The spare stages repeat too. SHA-256, first 16 digits, of the development
build's files (runs lane-spares-03 and top-spares-01) and of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
   * - spared lane final DEF / netlist / SPEF
     - 05b654293e9c707b / 65823af3fc3d6bf0 / 2ef5321129ba36ee
   * - spared top final DEF / netlist / SPEF
     - f69c764d49b2a53f / cac22bfa238c042e / 6bac824f12b7d674
   * - lane and top plans
     - 6116eb195d1841e5 / eb9b4fcc38612541

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spared lane (run lane-spares-04)
     - Spared top (run top-spares-02)
     - Release 1.2 (runs lane-22, eco1-13)
   * - setup, SS / hold, FF
     - +26.6 ps / +7.3 ps
     - +21.3 ps / +8.2 ps
     - lane +25.7 / +7.2 ps, top +21.3 / +8.2 ps
   * - capture, setup SS / hold FF
     - +3,267.6 ps / +7.3 ps
     - +1,877.3 ps / +8.2 ps
     - lane +3,266.7 / +7.2 ps, top +1,877.3 / +8.2 ps
   * - port register skew, SS / TT / FF
     - 9.2 / 5.9 / 5.6 ps
     - 27.7 / 20.5 / 19.2 ps
     - top 27.7 / 20.5 / 19.1 ps
   * - power, bench workload at TT
     - 101.26 mW
     - 522.32 mW
     - 101.3 mW, 522.29 mW
   * - cell area
     - 7,799.0 um2
     - 10,703.5 um2
     - 7,483.2 um2, 9,722.8 um2
   * - timed endpoints, exceptions
     - 111,063, 6
     - 116,455, 8
     - the same
   * - spare stage: cells added, moved; nets rerouted (goals)
     - 2,736, 0; 301 (2,850, 0; 456)
     - 8,496, 0; 1,327 (8,850, 0; 1,416)
     - -

Every figure equals that of the development runs lane-spares-03 and
top-spares-01. No figure fell below release 1.2's: lane setup rose by
0.9 ps and hold by 0.1 ps (run record spares-01), and cell area grew by the
spares. The frozen check passed at both levels with no change to ports,
pins, pin order, outline, placement or clock tree, the spare flip-flops
listed under ``except``, and the top's levels check accepted run
lane-spares-04.

The project's checks
--------------------

``make spares-checks`` on the spared top with four spared lanes::

    flat_timing: func SS setup WNS 19.7 ps TNS 0.0 ps, hold WNS 20.6 ps
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    flat_timing: shift SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 29.7 ps
    flat_timing: shift FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 11.2 ps
    flat_timing: capture SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 20.6 ps
    flat_timing: capture FF setup WNS 1926.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    check_targets: FAIL ir VDD: lane 0.197% + top 4.165% + pin shapes 0.424% = 4.787%, limit 3.0%
    check_targets: FAIL ir VSS: lane 0.203% + top 3.968% + pin shapes 0.314% = 4.485%, limit 3.0%
    check_targets: pass port window SS: 27.7 ps from the mean of 374.1 ps, limit 30 ps
    check_targets: pass port window TT: 20.5 ps from the mean of 273.5 ps, limit 30 ps
    check_targets: pass port window FF: 19.2 ps from the mean of 218.8 ps, limit 30 ps
    check_targets: pass slvt lane: 10 of 41046 cells, 0.0%, limit 25.0%
    check_targets: pass slvt top: 1303 of 80161 cells, 1.6%, limit 25.0%
    lane_pin_drop: VDD worst drop 9.29 mV, 1.33%
    lane_pin_drop: VSS worst drop 10.40 mV, 1.49%
    lane_pin_drop: pass, worst drop 1.49%, limit 2.2%
    check_floorplan: top 11 passed, 0 failed
    check_floorplan: lane 8 passed, 0 failed
    BENCH PASS
    check_scan: 76 of 76 chains shift as mapped, longest 895 flops, 0 failures
    scan_capture: PASS 64 captures, 62778 flops compared in each, 0 mismatches, 0 unknown, 1549 of 1549 clock gates opened and closed, 1620 spare flops left out
    check_spares: PASS lane, 2850 spares in 114 clusters as planned, tied, free and legally placed
    check_spares: PASS top, 8850 spares in 354 clusters as planned, tied, free and legally placed
    def_layers: 301 nets routed differently
    def_layers: 1327 nets routed differently

Flat timing passes in bist as in func, +19.7 ps at SS against +18.1 ps at
the ECO top of release 1.2; its worst func path at SS was not compared
with the earlier one. ``BENCH PASS`` is the four-state reset bench on the
patched RTL. The floorplan check of the lane read the lane's placed layout,
which the spare stage leaves as it is.

``make signoff`` exits with an error (exit 2) because ``make check-targets``
fails the shared drop budget on the sign-off figure, the listed miss that
follows from the open drop item; with the stand-in's top figure the sums
are 1.95% on VDD and 2.01% on VSS, within 3%. BIST on the routed netlists,
clean and with a fault in each of the 61 memories, ran in the hand-off
(run record handoff-04). The earlier configurations were not signed off
again (``make signoff-earlier``), since their files are byte for byte those
of runs lane-22, top-45 and eco1-13.
