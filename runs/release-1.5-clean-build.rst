Runs lane-spares-06 and top-eco2-12: release 1.5 from a clean checkout
======================================================================

``make signoff`` ran on commit f8ed5de from a fresh clone with an empty
build folder, with the pinned thread counts of ``tools/tools.mk`` and the
sign-off command at version 1.6d, from 23:15:07 to 00:28:20 (73.2 minutes).
It built every earlier database, the spared levels and the ECO 2 top, showed
the earlier releases' files unchanged, ran the whole sign-off of the spared
lane and the ECO 2 top one after the other, and then the project's checks on
the ECO 2 design. It exited with an error, because the project's check of the
shared drop budget fails on the sign-off figure (below). A first start at
22:59 on commit e107bf7 stopped when the disk filled, and the commit after it
changed the scan capture check only; this build ran from the start on a new
clone. Its memory was not logged: the logger outside the project stopped at
the first start's end marker. The hand-off ran beside the first half in the
development build (run record handoff-06), and no CI rehearsal ran beside
it. The later commits of release 1.5 change documents and records only.

Steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Minutes
   * - synthesis of both levels, the lane, frozen top and ECO top to GDS, the spare stages, ECO 2 and their final stages, ``make check-releases``
     - 23:15
     - 8.7
   * - whole sign-off of the spared lane (run lane-spares-06)
     - 23:24
     - 18.9
   * - whole sign-off of the ECO 2 top (run top-eco2-12)
     - 23:43
     - 35.7
   * - the project's checks on the ECO 2 design (``make eco2-checks``)
     - 00:18
     - 9.9

Verdicts::

    check_releases: PASS 19 files equal to releases 1.1, 1.2 and 1.3
    SIGNOFF PASS spf_lane_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spf_top_eco2 (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which stands where the
command finds no lock beside the project; it passed in run top-eco2-11, in
the project's own checkout. The open item at the top is the sign-off
command's drop analysis, its ``tool:`` row, with the figures of every top::

    drop/VDD fail 4.165 % (at most 2.2), 29.2 mV at u_lane3 (391.608, 64.456)
    drop/VSS fail 3.9683 % (at most 2.2), 27.8 mV at u_lane2 (130.68, 64.84)

The record check passed at the top against the rows that run top-eco2-11
wrote to ``runs/signoff.csv``, and at the lane against those of run
lane-spares-03.

Earlier releases and ECO 2 rebuild byte for byte
------------------------------------------------

``make check-releases`` compared the 19 files in
``runs/release-sums.sha256`` with the fresh build: the 13 of releases 1.1
and 1.2 and the spared lane's and spared top's final DEF, netlist and SPEF
of release 1.3. ECO 2 repeats too. SHA-256, first 16 digits, of the
development build's files (run top-eco2-11) and of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
   * - ECO 2 synthesized netlist
     - 7c0c14435f4f68f3
   * - ECO 2 top final DEF / netlist / SPEF
     - f964bedd3b11bbce / 6a02419ddb8a08e6 / ede62266debba5b4

The route took two rounds, as in the development build: the first round's
check of the spliced layout found nine faults on changed nets, and the
second round's check found none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spared lane (run lane-spares-06)
     - ECO 2 top (run top-eco2-12)
     - Release 1.3 (runs lane-spares-04, top-spares-02)
   * - setup, SS / hold, FF
     - +26.6 ps / +7.3 ps
     - +21.3 ps / +8.2 ps
     - lane +26.6 / +7.3 ps, top +21.3 / +8.2 ps
   * - power, bench workload at TT
     - 101.26 mW
     - 522.32 mW
     - 101.26 mW, 522.32 mW
   * - cell area
     - 7,799.0 um2
     - 10,703.5 um2
     - the same
   * - timed endpoints
     - 111,063
     - 116,475
     - 111,063, 116,455
   * - synthesized cells
     - 27,915
     - 32,860 (the patched RTL)
     - 27,915, 32,790

The project's checks
--------------------

``make eco2-checks`` on the clean build::

    flat_timing: func SS setup WNS 19.1 ps TNS 0.0 ps, hold WNS 20.6 ps
    flat_timing: func FF setup WNS 70.5 ps TNS 0.0 ps, hold WNS 8.2 ps
    check_targets: pass port window SS: 27.7 ps from the mean of 374.1 ps, limit 30 ps
    check_targets: pass slvt top: 1303 of 80161 cells, 1.6%, limit 25.0%
    check_targets: FAIL ir VDD: lane 0.197% + top 4.165% + pin shapes 0.424% = 4.787%, limit 3.0%
    check_floorplan: top 11 passed, 0 failed
    scan_capture: PASS 64 captures, 62678 flops compared in each, 0 mismatches, 0 unknown, 1549 of 1549 clock gates opened and closed, 1625 spare flops left out, 100 flops left out that a used spare flip-flop reaches
    check_spares: PASS top, 8850 spares in 354 clusters as planned, 47 used as the table gives, the others tied and free, all legally placed
    eqcheck: Verdict: EQUIVALENT (exit 0)

Flat timing passes in every mode and corner, the port registers lie within
27.7, 20.5 and 19.1 ps of their mean at SS, TT and FF, the four-state reset
check and the scan shift of all 76 chains pass, the drop stand-in gives
1.49% on VSS and 1.33% on VDD, and ECO 2 changed 104 nets and no component.
The shared drop budget fails on the sign-off figure, as at every release.

Not run
-------

The sign-off command's release run (``--release``), which allows nothing
open, and ``make signoff-earlier``; the lane, frozen top, ECO top and spared
top of releases 1.1 to 1.3 were not signed off again, and their files are
byte for byte those that their releases signed off.
