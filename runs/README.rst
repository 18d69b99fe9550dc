Runs
====

Each run that decided something has a record in this folder. The table
gives its main figures. Setup figures are at the slow corner (SS, 0.63 V,
100 C), hold at the fast corner, both with the flow's parasitic estimate
unless the stage says sign-off. "func" slack holds ``scan_en`` and
``test_mode`` at 0, "all" times every path of the flow constraints. Top runs
01 to 12 used a stand-in lane abstract, so their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 10 10 8 16

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Area (um2)
   * - lane-01
     - placed
     - func +52.2, all -232.2
     - all -3,185
     - -10.7 (ideal)
     - 11
     - -
     - 19,664
   * - lane-02
     - placed
     - func +48.9, all -242.0
     - all -3,224
     - -10.7 (ideal)
     - 2
     - -
     - 19,669
   * - lane-03
     - placed (trial)
     - all -95.4
     - all -355
     - -
     - 6
     - -
     - 19,579
   * - lane-04
     - placed
     - func +64.5, all -244.9
     - all -3,290
     - -11.0 (ideal)
     - 0
     - -
     - 19,687
   * - lane-05
     - clock tree
     - +22.9
     - 0
     - +10.0
     - -
     - -
     - -
   * - lane-06
     - global route
     - +11.8
     - 0
     - met
     - 0
     - -
     - 20,373
   * - lane-07
     - GDS
     - +17.3 (global route)
     - 0
     - met
     - 0
     - 0 (router)
     - 20,306
   * - lane-08
     - sign-off
     - +11.4
     - 0
     - +9.1
     - 0
     - 53 V1.S.3 (deck)
     - 20,306
   * - lane-09
     - global route (trial)
     - see record
     - -
     - -
     - 1
     - -
     - -
   * - lane-14
     - sign-off, SIGNOFF PASS
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-15
     - sign-off, SIGNOFF PASS (new GDS merge)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-16
     - sign-off, SIGNOFF PASS (after the top RTL change)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-17
     - sign-off, SIGNOFF PASS (rebuilt from an empty build folder)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-18
     - sign-off, SIGNOFF PASS (lane-level bench added)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-19
     - sign-off, SIGNOFF PASS (release 1.0, clean build)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-20, lane-21
     - sign-off, SIGNOFF PASS (clean builds of commits 0a0b44d and f9471f0, release 1.1)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - lane-22
     - sign-off, SIGNOFF PASS (clean build of commit 57cef8f, release 1.2; capture mode added)
     - +25.7
     - 0
     - +7.2
     - 0
     - 0
     - 29,615 die
   * - top-01 (run 1)
     - placed
     - all -924.7
     - all -407,966
     - +28.4 (ideal)
     - 13,984
     - -
     - 149,966
   * - top-02 to top-08 (runs 2 to 12)
     - placed
     - func -77.0 to -26.9
     - func -1,239 to -93
     - met (ideal)
     - 274 at run 12
     - -
     - about 149,800
   * - top-09 (run 13)
     - placed, global route
     - func -130.1
     - func -7,283
     - +24.2 (ideal)
     - 2,206
     - -
     - 141,160

Later runs, on the RTL with the gated output register:

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 10 10 8 16

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Area (um2)
   * - lane-10 to lane-12
     - GDS
     - +13.0 (flow, final)
     - 0
     - met
     - 9 edges, 1 track each
     - 0 (router), 0 V1.S.3
     - 7,483 cells
   * - lane-13
     - sign-off
     - +25.7
     - 0
     - +7.2
     - -
     - 0 judged
     - 7,483 cells
   * - top-10 (run 10)
     - placed
     - -351.1 (rst_n to s_axis_tready)
     - -1,220
     - -
     - 2,233
     - -
     - -
   * - top-11 (run 11)
     - sign-off timing, layout
     - -202
     - -
     - -18
     - 314
     - 0 (router)
     - -
   * - top-12, top-13
     - sign-off timing
     - -18 to -50
     - -
     - -23 to -14
     - 772 to 1,953
     - 0 (router)
     - -
   * - top-14
     - sign-off
     - -244 (port path), -68 other
     - -
     - -20
     - 2,626 tracks, free tracks left
     - 0 judged
     - 194,887 die
   * - top-15
     - GDS, SLVT buffers barred
     - -69.3 (scratch timing, routed)
     - -6,438
     - -
     - 2,631
     - 0 (router)
     - -
   * - top-16
     - GDS, power recovery
     - -51.1 (tree, flow estimate)
     - -379
     - +2.2
     - -
     - 0 (router)
     - -
   * - top-17
     - sign-off
     - -42.3
     - -803
     - -2.8
     - 2,631
     - 0 judged
     - 194,887 die
   * - top-18 to top-22
     - trials, see record
     - -32 to -375 (flow)
     - -
     - -
     - -
     - -
     - -
   * - top-23
     - sign-off (timing figures only)
     - -36.6
     - -990
     - +5.4
     - -
     - 0 judged
     - 194,887 die
   * - top-25
     - sign-off
     - -10.6
     - -43
     - +6.4
     - -
     - 0 judged
     - 194,887 die
   * - top-26
     - placed / sign-off slack (trial)
     - placed func -63.1; sign-off -14.3
     - placed func -562
     - +4.5
     - -
     - -
     - -
   * - top-27
     - placed / sign-off slack (trial)
     - placed func +12.1, GR +13.8; sign-off -1.5, then +5.1 (27d)
     - placed func 0
     - +2.9
     - -
     - 0 (router)
     - -
   * - top-28
     - placed / sign-off slack (trial)
     - placed func +20.4, GR -26.7; sign-off +6.7
     - placed func 0, GR -45
     - +6.6
     - 251 (study)
     - 0 (router)
     - -
   * - top-29
     - sign-off
     - +6.7
     - 0
     - +6.6
     - -
     - 0 judged
     - 194,887 die
   * - top-30
     - sign-off
     - +6.7
     - 0
     - +6.6
     - -
     - 0 judged
     - 194,887 die
   * - top-31
     - sign-off (rebuilt from an empty build folder)
     - +6.7
     - 0
     - +6.6
     - -
     - 0 judged
     - 194,887 die
   * - top-32
     - sign-off (after run lane-18)
     - +6.7
     - 0
     - +6.6
     - -
     - 0 judged
     - 194,887 die
   * - top-33
     - sign-off (ECO meets the inputs for flat timing)
     - +21.3
     - 0
     - +6.6
     - -
     - 0 judged
     - 194,887 die
   * - top-38
     - sign-off slack and clocks (every late output gate moved)
     - -4.0
     - -4.0
     - +9.1
     - -
     - -
     - 194,887 die
   * - top-41
     - sign-off slack and clocks (output gate kept where its enable would fall short)
     - +21.3
     - 0
     - +8.1
     - 314
     - -
     - 194,887 die
   * - top-42
     - sign-off, SIGNOFF OPEN on the drop only (release 1.0, clean build)
     - +21.3
     - 0
     - +8.1
     - 314
     - 0 judged
     - 194,887 die
   * - top-43, top-44
     - sign-off, SIGNOFF OPEN on the drop only (M8 and M9 straps added after routing; clean builds of commits 0a0b44d and f9471f0, release 1.1)
     - +21.3
     - 0
     - +8.2
     - 314
     - 0 judged
     - 194,887 die
   * - top-45
     - sign-off, SIGNOFF OPEN on the drop only (frozen top of release 1.1 rebuilt byte for byte; clean build of commit 57cef8f; capture mode added)
     - +21.3
     - 0
     - +8.2
     - 314
     - 0 judged
     - 194,887 die
   * - eco1-01 to eco1-11
     - functional ECO 1 on the routed frozen top, trials (router's timer, functional constraints)
     - -1,274 to -8.8 on the changed paths
     - -
     - -
     - -
     - -
     - -
   * - eco1-12
     - functional ECO 1, routed; sign-off SIGNOFF FAIL on the drop only, before its pending row
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - eco1-13
     - functional ECO 1, sign-off, SIGNOFF OPEN on the drop only (clean build of commit 57cef8f, release 1.2)
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - lane-spares-01
     - spare stage on the routed lane, first plan (76 clusters); sign-off SIGNOFF PASS, plan replaced
     - +26.6
     - 0
     - +7.9
     - -
     - 0
     - 29,615 die
   * - lane-spares-02
     - spare stage, second plan (78 clusters); whole sign-off stopped once the spare check showed registers beyond D of a placed cluster
     - -
     - -
     - -
     - -
     - -
     - 29,615 die
   * - lane-spares-03
     - spare stage, final plan (114 clusters, 2,850 cells); sign-off SIGNOFF PASS
     - +26.6
     - 0
     - +7.3
     - -
     - 0
     - 29,615 die
   * - top-spares-01
     - spare stage on the routed ECO top, final plan (354 clusters, 8,850 cells); sign-off SIGNOFF OPEN on the drop only
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - lane-spares-04
     - spared lane, sign-off, SIGNOFF PASS (clean build of commit 8a678e3, release 1.3)
     - +26.6
     - 0
     - +7.3
     - -
     - 0
     - 29,615 die
   * - top-spares-02
     - spared top, sign-off, SIGNOFF OPEN on the drop only (clean build of commit 8a678e3, release 1.3)
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - top-eco2-01
     - ECO 2 top, first layout of the second structure, whole sign-off: SIGNOFF FAIL on the number of bench runs (18, at most 12), three end-of-line faults on M4 between a new net and a held one (routing and DRC), setup and the drop
     - -171.0
     - -492
     - +8.2
     - -
     - 2 (M4.S.2)
     - 194,887 die
   * - top-eco2-02
     - ECO 2 top, route in rounds (second round clean), new tests inside four of the twelve runs; whole sign-off with ``--record``, SIGNOFF OPEN on setup and the drop (development build of the tree of commit 2c668df)
     - -170.9
     - -492
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - lane-spares-05
     - spared lane, sign-off, SIGNOFF PASS (clean build of commit eef8f3e, release 1.4)
     - +26.6
     - 0
     - +7.3
     - -
     - 0
     - 29,615 die
   * - top-eco2-03
     - ECO 2 top, sign-off, SIGNOFF OPEN on ECO 2's setup and the drop (clean build of commit eef8f3e, release 1.4)
     - -170.9
     - -492
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - top-eco2-04 to top-eco2-09
     - release 1.5's ECO 2 top, six layouts, sign-off slack and frozen checks (``--only slack,frozen``), run record eco2-05
     - -457.9, -308.9, -80.6, -16.3, +8.8, +21.3
     - -13,880 to 0
     - +8.2 (-0.2 in the fourth)
     - -
     - -
     - 194,887 die
   * - top-eco2-10
     - release 1.5's ECO 2 top, sixth layout, whole sign-off: SIGNOFF FAIL on the slew of the release flag's net (0.546 ns at SS) and on the record's setup figure of release 1.4 (tree of commit e9e3540)
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - top-eco2-11
     - release 1.5's ECO 2 top, last layout, whole sign-off with ``--record`` (tree of commit a769a6c)
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - lane-spares-07
     - spared lane, whole sign-off with ``--record``, capture mode timing ``scan_en``: SIGNOFF PASS (commit ae5f721, release 1.6)
     - +26.6
     - 0
     - +7.3
     - -
     - 0
     - 29,615 die
   * - top-eco2-13
     - ECO 2 top, whole sign-off with ``--record``, capture mode timing ``scan_en``: SIGNOFF OPEN on the drop alone (commit ae5f721, release 1.6)
     - +21.3
     - 0
     - +8.2
     - -
     - 0 judged
     - 194,887 die
   * - flat-01
     - flat timing, func
     - -312.4 SS, -133.6 FF
     - -2,386 SS
     - -6.9 FF
     - -
     - -
     - -
   * - flat-02
     - flat timing, static timer of the sign-off runs, layout of top-31
     - -4.8 SS
     - -10.0 SS
     - +6.6 FF
     - -
     - -
     - -
   * - flat-03
     - flat timing, static timer of the sign-off runs, layout of top-33
     - +18.4 SS
     - 0
     - +6.6 FF
     - -
     - -
     - -
   * - flat-04
     - flat timing, static timer of the sign-off runs, layout of top-42
     - +19.4 SS
     - 0
     - +8.1 FF
     - -
     - -
     - -
   * - flat-05
     - flat timing, static timer of the sign-off runs, layouts of top-43 and top-44
     - +18.2 SS
     - 0
     - +8.2 FF
     - -
     - -
     - -

Runs top-34 to top-37 were trials of a denser grid and of the port
registers within 30 ps, and none was kept, see
``top-34-to-37-grid-and-port-skew-trials.rst``. The top's sign-off drop
figure is accounted for in ``ir-01-lane-current-model.rst``, and the
collector bench for mutant 91 in ``mutants-01-collector-bench.rst``.

Runs top-38 to top-41 put the port registers within 30 ps
(``top-38-to-41-port-registers.rst``; runs 39 and 40 were trials and were
not signed off). Runs lane-19 and top-42 are the clean build of release 1.0
(``release-1.0-clean-build.rst``), and its views are recorded in
``handoff-01-release-views.rst``. Run top-43 is the first clean build with
the M8 and M9 straps added after routing, and ``ir-02-denser-mesh.rst``
gives the drop before and after and counts the sign-off figure by hand
again. Runs lane-21 and top-44 are the clean build of release 1.1
(``release-1.1-clean-build.rst``), with its views in
``handoff-02-release-views.rst``. The CI rehearsal with nine jobs a layout
check is ``ci-01-rehearsal.rst``.

Runs eco1-01 to eco1-12 lay functional ECO 1 onto the routed frozen top
(``eco1-01-to-12-status-clear.rst``), and ``capture-01-scan-capture.rst``
times and simulates scan capture. Runs lane-22, top-45 and eco1-13 are the
clean build of release 1.2 (``release-1.2-clean-build.rst``), with the ECO
top's views in ``handoff-03-release-views.rst`` and its CI rehearsal in
``ci-02-rehearsal.rst``.

Runs lane-spares-01 to lane-spares-03 and top-spares-01 put spare cells
into the routed lane and the routed ECO top (``spares-01-spare-cells.rst``,
which also lists the trials of the stage that were not signed off), and
``spares-02-spare-check.rst`` gives the spare check.
``ir-03-pin-shape-term.rst`` adds the lane pin shapes' term to the shared
drop budget, and ``capture-02-clock-gates.rst`` opens every clock gate in
scan capture. Runs lane-spares-04 and top-spares-02 are the clean build of
release 1.3 (``release-1.3-clean-build.rst``), with its views in
``handoff-04-release-views.rst`` and its CI rehearsals in
``ci-03-rehearsal.rst``.

Functional ECO 2 is made in metal alone on the spared top: its bench,
model and hand mutants are in ``eco2-01-bench-and-mutants.rst``, the spare
check with used spares in ``eco2-02-spare-check.rst``, and its layout, the
trials of its structure and runs top-eco2-01 and top-eco2-02 in
``eco2-03-metal-only-layout.rst``. Runs lane-spares-05 and top-eco2-03 are
the clean build of release 1.4 (``release-1.4-clean-build.rst``), with its
views in ``handoff-05-release-views.rst`` and its CI rehearsal in
``ci-05-rehearsal.rst``. Release 1.4 is withdrawn.

Release 1.5 makes ECO 2 again under a new rule: its bench, model and hand
mutants are in ``eco2-04-bench-and-mutants.rst``, and its layout, the six
trials of its structure (runs top-eco2-04 to top-eco2-09) and runs
top-eco2-10 and top-eco2-11 in ``eco2-05-metal-only-release-1.5.rst``, with
the worst paths through each rerouted net in ``eco2-05-net-paths-SS.tsv``
and ``eco2-05-net-paths-FF.tsv``. Runs lane-spares-06 and top-eco2-12 are
the clean build of release 1.5 (``release-1.5-clean-build.rst``), with its
views in ``handoff-06-release-views.rst`` and its CI rehearsal in
``ci-06-rehearsal.rst``.

Release 1.6 times the scan enable from its port in the capture mode, with
the layouts of release 1.5 unchanged: the fault, the check before and after
the change and runs lane-spares-07 and top-eco2-13 are in
``scan-01-scan-enable-timing.rst``, with its views in
``handoff-07-release-views.rst`` and its CI rehearsal in
``ci-07-rehearsal.rst``.

The checks that the project writes itself, and the bad inputs they were seen
to fail on, are in ``checks-01-seen-to-fail.rst``.

Flat timing of run top-25 (``make flat-timing``) gives -30.2 ps setup at SS
in func and bist and -2.5 ps hold at FF; its figures are in
``top-23-to-25-signoff.rst``. On the layout of runs top-29 and top-30 it
gives -32.8 ps setup at SS in func and bist (after the constraint change of
run top-30; -112.5 ps before it) and +1.7 ps hold at FF in the router's
own timer, see ``top-26-to-30.rst``. That timer gives no reconvergence
credit on port paths counted from a register's clock pin; in the static
timer of the sign-off runs the same layout (run top-31) gives -4.8 ps setup
and +6.6 ps hold, see ``flat-02-static-timer.rst``.
On the layout of run top-33 flat timing passes in every mode and corner
(+18.4 ps setup at SS, +6.6 ps hold at FF), see ``top-33-eco-inputs.rst``,
and on that of run top-42 (+19.4 ps and +8.1 ps), see
``release-1.0-clean-build.rst``, and on those of runs top-43 and top-44
(+18.2 ps and +8.2 ps), see ``release-1.1-clean-build.rst``.
