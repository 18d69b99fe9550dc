Pauraque-SPF design review
==========================

The architecture was reviewed against the requirements by working concrete
cases through it, and each fault below was shown with its failing case. Rows
R1 to R9 come from the first review and S1 to S3 from a second review of the
changed architecture. Rows C1 to C12 are faults found while the layout was
closed for sign-off, C13 a fault found in use of release 1.1, C14 and C15
weaknesses of release 1.2 that release 1.3 closes, C16 a weakness of the
command format that release 1.5 closes, and C17 a fault of the scan
constraints that release 1.6 closes. Rows E1 to E4 come from a review of
the release 1.5 change before its layout. All faults were fixed except R9, C1
and C12. The last column says which covering runs have passed and which are
still to be made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A counter read between two tuple packets returns 16 readback beats. The first match beat of the next packet then leaves well past the limit of 7 cycles, later counts include tuples after the command, and a 48-bit counter can be read torn across a carry.
     - high
     - Readback commands stop the ingress. The read waits until every earlier tuple is counted, and no tuple is accepted until the last readback beat is queued.
     - bench run readback, passing
   * - R2
     - ``s_axis_tready`` was registered before the command beat was classified, so the tuple offered in the cycle after a swap, BIST or readback slipped in with the old state.
     - medium
     - The next ``s_axis_tready`` is computed from the beat at the port in the cycle that accepts it.
     - bench run after_stop, passing
   * - R3
     - With ``rst_n`` falling just before an edge, ``s_axis_tready`` still held its old value, so a beat was handshaked while the ingress was in reset and lost.
     - medium
     - The ``s_axis_tready`` register and the credit counter are cleared from the ``rst_n`` pin, and the port is ANDed with ``rst_n``. The AND gate drives only the port; the ingress accept leaves the pin out, and the registers that it loads at the first reset edge are cleared from the top reset register one edge later.
     - bench run reset_traffic, passing; sign-off timing of the ``rst_n`` to ``s_axis_tready`` port path at the top
   * - R4
     - ``bist_mode`` was held constant by case analysis in both ``func`` and ``bist``, yet a register switches it at full speed, so its path to the 1,272 collar selects of a lane was timed in no mode and a first BIST write could be lost.
     - medium
     - ``func`` times the collar select and both collar inputs. Only ``bist`` holds the select at BIST.
     - sign-off timing, func and bist modes, passing at the lane (run lane-08 and later) and at the top (runs top-17 and later); bench run bist, which starts BIST in the cycle after a swap, passing
   * - R5
     - A ``scan_en`` registered at the lane edge becomes a scan flip-flop fed by its scan enable. The lane chains start a cycle late and the first 0 shifted through it drops scan enable for the lane.
     - medium
     - ``scan_en`` and ``test_mode`` are buffered nets, never registered. ``scan_en`` is timed from its port in the ``capture`` mode with the test ports' budget (C17); ``test_mode`` is static and held in every mode.
     - scan shift simulation through all 76 chains (``make scan-shift``), passing on the routed lane of run lane-10 and the routed top of run top-14
   * - R6
     - A 256-address March C- run over the 64-word bounds macro wraps its address, so element r0 w1 reads ones written at an alias address and fails a good macro.
     - medium
     - The address sequence of each macro covers the depth of that macro. The bounds macro is enabled only for addresses 0 to 63.
     - bench runs bist and bist_fault, passing
   * - R7
     - The bounds macro at the middle of the spine blocked M1 to M4 on the cut that about 1,830 wires cross, leaving 91% of the usable M4 and M6 tracks in demand, and it stood on the clock channel.
     - medium
     - The bounds macro stands under column 3 of the west lanes, and the middle of the spine is free of macros.
     - top global route with no overflow and its spine congestion map, not fully met: run top-14 ended 2,626 tracks over the adjusted capacity (map in ``runs/images/top-14-spine-congestion.png``), and run top-41 ends 314 tracks over on 301 gcell edges, none of the die above 100% of what detailed routing can fill; detailed routing leaves no violation in either
   * - R8
     - Counted from handshake to handshake, the first pipeline had seven register stages and used up the latency limit of 7, so no queue or retiming stage could be added.
     - medium
     - The distributor register was dropped and the output register loads from the lane match registers while the queue is empty, which gives 6 cycles.
     - bench figure latency_cycles in every run that carries tuples, held to 7 by the goal bench_max_latency_cycles, passing (6, and 7 after stalls)
   * - R9
     - The ``m_axis`` and ``s_axis_tready`` port registers, balanced with the lane registers, were estimated 20 to 50 ps short of their output budgets.
     - none
     - No change. Port budgets count from the mean clock arrival at the port registers, which must lie within 30 ps of it, so insertion delay is not charged to them.
     - sign-off timing and clocks checks of the top, passing from run top-17 on; the port registers lie within 26.9 ps of their mean at SS in run top-41
   * - S1
     - Readback beats entered the output queue without taking credits. A long counter readback could fill the queue, and match beats of later tuples, which the lanes cannot hold back, could be lost.
     - high
     - Readback beats take a credit as they enter the queue and return it one cycle after their handshake, as tuple beats do.
     - bench runs readback and backpressure, passing
   * - S2
     - The column result was undefined for a query whose lower and upper bounds lie in the same bucket, which includes all equality predicates.
     - high
     - The column result formula with inclusive bounds, where such a row has l and u set and the accept bit clear in each edge bucket.
     - bench runs swap and random with equality and single-bucket ranges, passing
   * - S3
     - With an output queue deeper than the credit loop, a short ``m_axis`` stall left extra beats queued, and latency stayed above 7 while ``m_axis_tready`` was high again.
     - medium
     - The credit count equals the loop length of 8, so the queue drains after a stall and latency returns to at most 7.
     - bench run backpressure, passing
   * - C1
     - The top's sign-off drop read 4.97% on VSS against 2.2%, at the middle of a lane.
     - none
     - No change to the design. The sign-off command's drop analysis takes each lane's current at the middle of each lane M6 pin shape; the same script gives the sign-off figure in that analysis and 1.96% in the router's, which spreads the current over the pins (run record ir-01). Listed as a fault of the command, with ``make drop-check`` standing in.
     - run record ir-01, ``make drop-check``, at the frozen, ECO and spared tops
   * - C2
     - The drop stand-in read 1.96% against 2.2% at the staging memories, a tenth of the top's budget to spare.
     - medium
     - Once the top is routed, its final stage puts an M8 and an M9 strap midway between each two of the grid's straps, with vias at each whole crossing and bump pins over the new M9 straps (``flow/top/mesh.tcl``). M8 and M9 carry no signal, so nothing placed or routed moves. The stand-in reads 1.49% on VSS and 1.33% on VDD. Denser straps in the grid stage itself (1.19% with M5 straps 0.408 um wide) moved the placement, and the ECO's timer read about -24 ps of setup after its repairs (run top-39).
     - ``make drop-check``, run top-43 (run record ir-02); trials in runs top-34 to top-39. The shared budget adds the drop along each lane pin shape between two of the top's V6 arrays, which neither the lane's run nor the stand-in counts (at most 0.42% on VDD, 0.31% on VSS, run record ir-03): with the stand-in the sum is 1.95% on VDD and 2.01% on VSS, against 3%
   * - C3
     - The output registers behind one collector gate lay 36.5 ps after the mean clock arrival at SS and 30.5 ps at TT, over the 30 ps of the specification.
     - medium
     - The ECO moves an output gate one tree level up where its latest register lies more than 25 ps late, unless its enable would keep less than 5 ps (see C9): 26.9 ps at SS, 20.0 at TT and 18.7 at FF.
     - sign-off clocks check, run top-41
   * - C4
     - The ECO's setup repair changed nothing on the routed top (it weighs area against slack and stopped), and a swap bus path to ``u_lane1`` missed by 8.8 ps.
     - medium
     - The ECO sizes each BUFx2 and BUFx3 on a path under 22 ps of setup slack to a BUFx6f of its own threshold. Setup is +21.3 ps at SS.
     - sign-off slack, runs top-36 and top-41
   * - C5
     - The tree and placement stages of the top were not redone when ``clock_util.tcl`` or ``buffer_stacks.tcl`` changed, since their stage checks left these files out.
     - low
     - Both files are inputs of the stage checks.
     - not applicable
   * - C6
     - ``make early`` ran the sign-off command without an output folder, which empties the whole sign-off run folder of the level.
     - low
     - Each early check writes to a folder of its own.
     - not applicable
   * - C7
     - CI did not check unconstrained endpoints or constraints that match nothing, and under a parallel make the stock flow's own targets raced.
     - low
     - The layout checks of CI include both, and the stock flow runs one job at a time.
     - CI rehearsal
   * - C8
     - With the top's M5 straps 0.408 um wide, the via from the staging memories' M4 pins took the name ``VIA45_1_2_58_58``, which the lane's grid gives another via, and the merged GDS drew the lane with the top's via (sign-off LVS, ``gds/cells``).
     - high
     - The M5 straps stay 0.216 um wide, and the top's final stage fails on any via name that the lane defines otherwise (``scripts/check_via_names.py``). With the staging vias kept to one column of cuts, run top-39 had 0.408 um straps and no shared name.
     - sign-off LVS, run top-36; via name check, runs top-39 and top-41
   * - C9
     - Moving ``g_output_gate[4]`` up the tree clocked it 38.6 ps earlier, which took its enable path from ``m_axis_tready`` to -4.0 ps at sign-off and put its registers 28.2 ps early.
     - medium
     - The ECO leaves a gate in place where its enable's slack, less the delay of the buffer that the gate would leave, falls below 5 ps.
     - sign-off slack and clocks, runs top-38 and top-41
   * - C10
     - The top's timing views at SS and FF ask 5.3 and 2.5 ps more hold at ``m_axis_tready`` than the routed top needs, over the 1% or 0.5 ps allowed, because the router's timer gives one AO221 arc 5 ps less than the static timer. The same views written in the static timer differed from the routed top by 13 to 52 ps in every port group (run top-38).
     - low
     - Views that differ only on the side that asks more of the chip are handed over with the port listed; an optimistic difference fails the hand-off.
     - hand-off view comparison
   * - C11
     - Scan capture (``test_mode`` at 1, ``scan_en`` at 0) is timed in no sign-off mode, and the scan shift simulation holds both at 1, so capture is neither timed nor simulated.
     - medium
     - A ``capture`` mode at both levels (the shift clock with ``scan_en`` at 0 and ``test_mode`` at 1) is timed at SS and FF, and ``make scan-capture`` loads every chain of the routed netlists, applies a capture edge and compares each flip-flop with the synthesized netlists. A single random load opened only 17 of the 1,549 clock gates, so the loads now come from a search over each gate's enable.
     - sign-off timing of the capture mode at both levels, at the ECO top and at the spared levels, passing; flat timing in capture; ``make scan-capture`` on the routed netlists of the spared levels: 64 captures whose loads open each of the 1,549 clock gates in one capture and close it in another, all 62,778 flip-flops compared after each with no mismatch, and every gated flip-flop clocked at least once (run records capture-01 and capture-02)
   * - C12
     - The straps added on M8 lie over the top's M7 wires, the clock's among them. With them the mean clock arrival at the port registers rose from 366.8 to 374.0 ps at SS, the latest port register went from 26.9 to 27.7 ps after the mean against 30 ps, and flat setup at SS from +19.4 to +18.2 ps.
     - low
     - Not fixed: the drop stand-in gains 0.47 points of the top's 2.2% for 0.8 ps of the 30 ps. The latest register sits behind the output gate that the ECO may not move (C9); sign-off setup stays +21.3 ps and hold went to +8.2 ps.
     - sign-off clocks and slack, run top-43
   * - C13
     - ``malformed_slots`` and ``rejected_commands`` saturate at 65,535 and only a reset clears them. A reset also clears the active and staging query sets, so software that watches a long scan cannot see new errors once a counter has saturated, nor count the errors of one table.
     - medium
     - Functional ECO 1 (release 1.2): a ``READ_STATUS`` with ``clear`` at 1 returns the counts and restarts both from 0 (see the specification, Functional ECOs).
     - bench run ``readback,status_clear`` on the patched RTL, passing, and failing on the frozen RTL; sign-off of ``spf_top_eco1`` with its equivalence, RTL and frozen checks, passing (runs eco1-01 to eco1-12)
   * - C14
     - The layouts of release 1.2 hold no spare cells, so a functional change after the base masks are made needs a base respin: functional ECO 1 placed 102 cells in the base layers, and a metal-only version would have needed about 32 AND2, ten other gates and 56 buffers placed and tied off in advance.
     - medium
     - Release 1.3 puts clusters of tied spare cells into the free sites of the routed lane and of the routed ECO top (``flow/spares``): 114 clusters in the lane and 354 at the top, every register within 16.5 um of a cluster and the logic most likely to change within 16.5 um of two, every input tied to its cluster's TIELO, every output free, and no cell of either start layout moved (run record spares-01).
     - ``make check-spares``, passing at both levels and failing on six broken copies (run record spares-02); sign-off frozen checks and goals of ``spf_lane_spares`` and ``spf_top_spares``
   * - C15
     - The shared drop budget added the lane's own drop, with its M6 pin shapes held at the supply along their whole length, to the top's stand-in, which feeds the lane's current in at the top's V6 arrays. The drop along a pin shape between two arrays, 10.8 um apart, was counted by neither.
     - low
     - ``make check-targets`` bounds that drop from the lane's own via currents and the arrays' places, and adds it as a third term of the shared budget: at most 2.97 mV (0.42%) on VDD and 2.20 mV (0.31%) on VSS (run record ir-03).
     - ``make check-targets``, seen to fail on a DEF without the arrays over one lane and on a missing current file (run record ir-03)
   * - C16
     - Release 1.3 ignores bits 23 to 19 and 31 to 25 of a command beat, and ``clear`` on every command but the two reads. A driver that sets them by mistake is obeyed silently (a ``SWAP`` with bit 28 set swaps), and a later release cannot give those bits a meaning, because a release 1.3 block would act on such a command as if they were clear. Release 1.4 rejected such a beat without stopping the ingress, which put a 13-bit OR of port bits into the port cycle's stop decode; it missed setup at SS by 171 ps and did not sign off (run record eco2-03), so its rule is withdrawn and release 1.4 is not for use. It stays buildable from its tag.
     - medium
     - Functional ECO 2 of release 1.5: a barred command beat (any of bits 31 to 19 set, but for ``clear`` on ``READ_COUNTERS`` and ``READ_STATUS``) is rejected with no effect of any kind and counted once, and one with a stopping opcode holds ``s_axis_tready`` low for exactly two cycles (*Pauraque-SPF interface*, Command beats). Three registers take the header bits at the accepting edge, so nothing new lies between the ports and the stop decode. Made in metal alone on 47 spares of the spared top, five of them flip-flops (run record eco2-05).
     - bench runs of run record eco2-04, passing on the patched RTL, failing on the release 1.3 and 1.4 RTL, and the release 1.3 and 1.4 benches failing on the patched RTL only at barred commands; hand mutants in run record eco2-04; sign-off of ``spf_top_eco2`` (run record eco2-05)
   * - C17
     - Every sign-off mode of both levels held ``scan_en`` by case analysis (0 in ``func``, ``bist`` and ``capture``, 1 in ``shift``), so its input budget timed nothing: no sign-off mode and no mode of the flat timing timed the scan enable tree from the port to the scan flip-flops and clock gates, for setup or hold, although the documents gave it a budget in ``shift``. The only bound was the lane flow's own 13-cycle multicycle, which sign-off does not read.
     - medium
     - The ``capture`` mode of both levels leaves ``scan_en`` free, so that it is timed from its port, with 40% of the shift period outside at the top and 50% at the lane, to every scan enable and clock gate test enable, setup and hold, and flat timing in ``capture`` fails unless paths start at ``scan_en``. ``test_mode`` is static, held in every mode and untimed. No path missed, so the layouts are unchanged (run record scan-01).
     - sign-off timing of the ``capture`` mode at both levels (runs lane-spares-07 and top-eco2-13) and flat timing in ``capture``, both listing the paths from ``scan_en`` and passing; the same flat check fails on the earlier constraints, where no path starts at ``scan_en`` (run record scan-01)
   * - E1
     - A ``STAGE_ACCEPT`` with bit 20 set must reach the ``rejected_commands`` registers, about 290 um east of the header registers, in the cycle after its decode. Three OR levels, an AND, three or four buffers and the counter's next state take 710 to 850 ps of about 550.
     - high
     - The count takes its enable from a register one edge later, which holds the decoder's rejected term with the barred staging commands and the saturation, and the release flag of a barred stopping command (*Pauraque-SPF specification* and RTL patch of ECO 2). No status beat is read before that edge.
     - bench test ``header_status_read`` (a barred ``STAGE_ACCEPT`` directly before ``READ_STATUS``, with and without ``clear``, counted exactly once), passing; worst path to ``rejected_commands`` +32.7 ps at SS on the sign-off run's parasitics, to the count register +158.5 ps (run record eco2-05)
   * - E2
     - For a ``READ_STATUS`` with ``clear`` and bit 20 set, ``read_status`` and ``read_clear`` (beside the collector) and ``swap_start`` and ``bist_start`` (middle of the spine) must load 0 at the next edge. A flag computed from the slot registers, gated at the decode near the ingress and carried across the spine, takes 630 to 730 ps of about 550.
     - high
     - The flag comes from registers at the accepting edge, and each pulse is gated near its register, with the flag that its opcode needs (clear allowed on the reads, barred on ``SWAP`` and ``BIST``), so that the flag's one buffered trip south runs beside the decode.
     - bench test ``header_stop_barred`` (barred ``SWAP``, ``BIST``, ``READ_COUNTERS`` and ``READ_STATUS``, with and without ``clear``, changing nothing), passing; worst paths at SS on the sign-off run's parasitics: ``read_status`` +58.4 ps, ``read_clear`` +63.4 ps, ``read_counters`` +84.2 ps, ``bist_start`` +127.0 ps, ``swap_start`` +167.6 ps (run record eco2-05)
   * - E3
     - For a barred ``SWAP``, the resume must reach ``stopped_q`` and ``tready_q`` in one cycle. The six-level form misses by 54 to 132 ps at the stop decode's final gate, the merged five-level form lands between +30 and -35 ps, and ``readback_done`` to ``tready_q`` gains a level.
     - medium
     - The stall is two cycles: the release flag is registered at the first edge after acceptance and joins the resume term, ORed with ``readback_done``, at the second (*Pauraque-SPF interface*, Stopping commands and the ingress).
     - bench test ``header_stall`` (the exact two-cycle stall after each barred stopping command while tuples flow), passing; worst paths at SS on the sign-off run's parasitics: ``tready_q`` +40.7 ps and ``stopped_q`` +91.6 ps, neither from the release flag, and the release register's input +42.4 ps (run record eco2-05)
   * - E4
     - Gated late, the flag must cross 400 to 460 um to the staging write registers of columns 3 to 5, 640 to 720 ps of about 640.
     - medium
     - The staging write decodes are gated at their last common gate, 30 um from the header registers, by one AND3 of the two flags, before the decode's own buffers carry them east.
     - bench test ``header_stage_barred`` (barred ``STAGE_*`` to every column, then a ``SWAP`` and tuples, the active set unchanged), passing; worst paths at SS on the sign-off run's parasitics to ``write_accept`` and ``write_edge`` of columns 3 to 5: +107.7 to +189.3 ps, and to the staging mask +40.2 ps (run record eco2-05)
