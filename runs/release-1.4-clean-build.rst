Runs lane-spares-05 and top-eco2-03: release 1.4 from a clean checkout
======================================================================

``make signoff`` ran on commit eef8f3e from a fresh clone with an empty
build folder, with the pinned thread counts of ``tools/tools.mk`` and the
sign-off command at version 1.6d, from 16:42:10 to 17:55:09 (73.0 minutes),
with at most 32.7 GB in use on the machine. It built every earlier database,
the spared levels and the ECO 2 top, showed the earlier releases' files
unchanged, ran the whole sign-off of the spared lane and the ECO 2 top one
after the other, and then the project's checks on the ECO 2 design. It
exited with an error, because two of those checks fail on the listed items
(below). The hand-off ran beside its first half in the development build
(run record handoff-05), held back by a watchdog outside the project
whenever more than 40 GB were in use; it never was, and it ended at 17:21.
No CI rehearsal ran beside it. The later commits of release 1.4 change
documents and records only.

Steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Minutes
   * - synthesis of both levels, the lane, frozen top and ECO top to GDS, the spare stages, ECO 2 and their final stages, ``make check-releases``
     - 16:42
     - 8.9
   * - whole sign-off of the spared lane (run lane-spares-05)
     - 16:51
     - 20.0
   * - whole sign-off of the ECO 2 top (run top-eco2-03)
     - 17:11
     - 36.4
   * - the project's checks on the ECO 2 design (``make eco2-checks``)
     - 17:47
     - 7.7

Verdicts::

    check_releases: PASS 19 files equal to releases 1.1, 1.2 and 1.3
    SIGNOFF PASS spf_lane_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spf_top_eco2 (not signed off): 28 passed; open: ir, slack; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which stands where the
command finds no lock beside the project; it passed in run top-eco2-02, in
the project's own checkout. The open items at the top are ECO 2's setup
miss and the sign-off command's drop analysis, with the figures of the
development run to the last digit::

    setup/func/SS: -0.17093 ns (at least 0), s_axis_tdata[30] to u_ingress.tready_q$_SDFF_PP0_/D; 3 of 28753 endpoints miss, by 0.4918 ns in all
    setup/bist/SS: -0.17093 ns, the same three endpoints
    drop/VDD fail 4.165 % (at most 2.2), 29.2 mV at u_lane3 (391.608, 64.456)
    drop/VSS fail 3.9683 % (at most 2.2), 27.8 mV at u_lane2 (130.68, 64.84)

The record check passed at the top against the rows that run top-eco2-02
wrote to ``runs/signoff.csv``, and at the lane against those of run
lane-spares-03.

Earlier releases rebuild byte for byte
--------------------------------------

``make check-releases`` compared the 19 files in
``runs/release-sums.sha256`` with the fresh build: the 13 of releases 1.1
and 1.2 and the spared lane's and spared top's final DEF, netlist and SPEF
of release 1.3. The spare stage's script now carries a corrected comment,
so both spare stages ran again from their new stamps and gave the files of
release 1.3.

ECO 2 repeats too. SHA-256, first 16 digits, of the development build's
files (run top-eco2-02) and of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
   * - ECO 2 synthesized netlist
     - ee9747d441c999ce
   * - ECO 2 top final DEF / netlist / SPEF
     - c381a1aae602594a / b71985f3720efdfc / 6a6ebe3ce63ff5f1

The route of the clean build took two rounds, as the development build's
did: the first round's check of the spliced layout found the same three
end-of-line faults on M4, and the second round's check found none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spared lane (run lane-spares-05)
     - ECO 2 top (run top-eco2-03)
     - Release 1.3 (runs lane-spares-04, top-spares-02)
   * - setup, SS / hold, FF
     - +26.6 ps / +7.3 ps
     - -170.9 ps on ECO 2's three paths (open), / +8.2 ps
     - lane +26.6 / +7.3 ps, top +21.3 / +8.2 ps
   * - power, bench workload at TT
     - 101.26 mW
     - 522.30 mW
     - 101.26 mW, 522.32 mW
   * - cell area
     - 7,799.0 um2
     - 10,703.5 um2
     - the same
   * - timed endpoints, exceptions
     - 111,063, 6
     - 116,455, 8
     - the same
   * - ECO 2: cells added, moved; nets rerouted (goals)
     - -
     - 0, 0; 45 (0, 0; 45)
     - -

Every figure equals that of the development runs lane-spares-03 and
top-eco2-02. Only ECO 2's three paths fell below release 1.3's, by the
listed miss; every other path keeps its figure. The frozen check passed
with ports, pins, pin order, outline, placement, clock tree and base layers
unchanged and V4 to Pad held, and the top's levels check accepted run
lane-spares-05.

The project's checks
--------------------

``make eco2-checks`` on the ECO 2 top with four spared lanes::

    flat_timing: func SS setup WNS -181.3 ps TNS -522.9 ps, hold WNS 20.6 ps
    flat_timing: FAIL func SS
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    flat_timing: FAIL bist SS
    flat_timing: pass shift SS, shift FF, capture SS, capture FF, func FF, bist FF
    check_targets: FAIL ir VDD: lane 0.197% + top 4.165% + pin shapes 0.424% = 4.787%, limit 3.0%
    check_targets: FAIL ir VSS: lane 0.203% + top 3.968% + pin shapes 0.314% = 4.485%, limit 3.0%
    check_targets: pass port window SS: 27.7 ps from the mean of 374.1 ps, limit 30 ps
    check_targets: pass slvt top: 1303 of 80161 cells, 1.6%, limit 25.0%
    lane_pin_drop: pass, worst drop 1.49%, limit 2.2%
    check_floorplan: top 11 passed, 0 failed
    check_scan: 76 of 76 chains shift as mapped, longest 895 flops, 0 failures
    scan_capture: PASS 64 captures, 62778 flops compared in each, 0 mismatches, 0 unknown, 1549 of 1549 clock gates opened and closed, 1620 spare flops left out
    check_spares: PASS top, 8850 spares in 354 clusters as planned, 14 used as the table gives, the others tied and free, all legally placed
    def_layers: components added: 0 cells, 0 fill or tap cells

``make equiv-eco2`` proved the routed netlist equal to the patched RTL.
The flat timing fails on ECO 2's paths (-181.3 ps with the lanes flat,
against -170.9 ps with the lanes' views) and the shared drop budget on the
sign-off figure, both listed; every other check passes. The four-state
reset check passed on the ECO 2 sources. The port window at TT and FF
(20.5 and 19.2 ps) and the lane's SLVT share (0.0%) are those of release
1.3.

Not run for the release
-----------------------

The antenna check (the kit has no antenna rules), rebuilt and faults
(nothing is listed for them), the lock check in the clone (see above), the
sign-off command's release run (``--release``), which allows nothing open,
and ``make signoff-earlier``: the lane, frozen top, ECO top and spared top
of releases 1.1 to 1.3 were not signed off again, and their files are byte
for byte those that their releases signed off. The drop item was tried again
in the development build at every top (``--only ir``): the frozen and ECO
tops gave 4.1649% and 3.9681%, the spared top 4.165% and 3.9683%, at the
same nodes as the ECO 2 top.
