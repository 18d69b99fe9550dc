Capture 02: loads that open every clock gate
============================================

Every flip-flop of Pauraque-SPF that is not clocked straight from ``clk``
sits behind one of 1,549 clock gates (ICGx1): 384 in each lane, which gate
the bound registers of 6 columns by 64 queries, and 13 at the top (seven
collector entries, five collector output registers and the swap bus). Run
capture-01 loaded the chains once with a random load, and only 17 gates
opened at that capture edge, so 40,872 of the 41,450 gated flip-flops were
checked only for holding their value.

Method
------

``make scan-capture`` now plans its loads before it simulates.
``scripts/scan_capture.py prepare`` builds a gate view of the routed
netlists from the enable of each clock gate (ENA or SE, since either opens
it) back through the combinational cells to flip-flop outputs, memory read
words and top inputs. The cell functions are read from the kit's models.
At the capture edge the bench holds ``test_mode`` at 1, ``scan_en`` at 0
and ``scan_in`` at 0. Every other input is now set for each capture, and
``rst_n`` is kept at 1 unless a goal needs it (none did). Every SE pin
follows ``scan_en``, so it drops out of each cone.

A backtracking search (decisions on flip-flop, memory and input bits found
by backtrace, at most 2,000 backtracks a goal) first proves each gate can be
opened and closed at all. Each capture then takes as many goals as fit
together: an open enable for every gate not yet seen open, then a closed
one for every gate not yet seen closed. The bits that no goal fixes are
drawn from the seed. Captures are added until every gate has been seen open
and closed, up to ``CAPTURE_MAX`` (128). A gate that the search proves
cannot be set is printed with its reason, and ``WAIVED_GATES`` in the
script, which is empty, is the only way to pass such a gate.

.. list-table:: Enable cones on the ECO top
   :header-rows: 1

   * - Gates
     - Enable
     - Leaves
   * - bound gates, 6 x 64 a lane
     - ``bound_valid_in`` and ``query_in == q``
     - 7 flip-flops a lane, shared by the six columns
   * - collector entries, 7
     - ``in_valid & write_select[i]``
     - 10 flip-flops each
   * - collector output registers, 5
     - ``!m_axis_tvalid | m_axis_tready``
     - 1 flip-flop and the input ``m_axis_tready``
   * - swap bus
     - ``data_valid``
     - 1 flip-flop

All cones together hold 846 nodes over 46 flip-flops and one input. Because
each lane decodes one query a capture, 64 captures is the least that opens
every bound gate, and the plan needs exactly 64. The five output gates
could never close while the bench held ``m_axis_tready`` at 1, as it did in
capture-01, which is why the functional inputs are now set per capture.

The captures are split over ``CAPTURE_PARTS`` (4) routed runs side by side,
of ``CAPTURE_THREADS`` (1) each and about 1.6 GB apiece. Each routed run
shifts one load in while the previous capture shifts out, so a run of 16
captures takes 17 passes of 895 shift edges. The expectation deposits each load into the
synthesized netlists and clocks once, all 64 captures in one run
(``CAPTURE_EXPECT_PARTS``, 1), because that run takes about 4.4 GB. Alone
on four cores it took 58 s with one thread and 72 s with four.

For every capture the compare step checks the load of both runs, the
unload against the routed flip-flops read directly, that each gate is in
the same state in both runs, that no flip-flop behind a closed gate
changes, and every flip-flop against the expectation. The gate coverage is
counted from the gate states that both simulations show, not from the plan.
The check fails on a mismatch, an unknown value, a gate never opened or
never closed, a run that stops early or times out (``CAPTURE_TIMEOUT``,
1,800 s), a capture edge missing from a log, or a missing or short file.

Spare cells
-----------

Any instance named ``spare_*`` is a spare: it is not looked for on a chain,
not matched between the netlists and not compared, and the spare flip-flops
are counted (``N spare flops left out``). Flip-flops, clock gates and
memories that are in one netlist only and are not spares still fail the
check. Combinational cells are not matched, because buffering and sizing
differ after routing.

Results
-------

On the ECO top of release 1.2 (routed ``build/eco1`` netlist against its own
synthesized netlist, routed lane of ``build/lane``), seed 1::

  scan_capture: [  5.6 s] enable cones: 846 nodes over 46 flops, 0 memory bits and 1 input bits
  scan_capture: [  5.8 s] plan: 1549 of 1549 clock gates can be opened and 1549 closed from the chains and inputs
  scan_capture: [  6.8 s] plan: 64 captures, 1549 of 1549 clock gates open in one and closed in another
  scan_capture: 0 clock gates never opened
  scan_capture: 0 clock gates never closed
  scan_capture: [  3.0 s] gates: 1549 of 1549 clock gates opened in at least one capture and closed in at least one, 0 gate states of all captures differ from the plan, 0 goals refused by the plan
  scan_capture: [  3.0 s] flops: 41450 of 41450 gated flops clocked in at least one capture, 44379 of 62778 flops changed in at least one
  scan_capture: PASS 64 captures, 62778 flops compared in each, 0 mismatches, 0 unknown, 1549 of 1549 clock gates opened and closed, 0 spare flops left out

.. list-table::
   :header-rows: 1

   * - Figure
     - capture-01
     - capture-02
   * - captures
     - 1
     - 64
   * - clock gates opened in one capture and closed in another
     - none (17 open, 1,532 closed)
     - 1,549 of 1,549
   * - flip-flops compared in each capture
     - 62,778
     - 62,778
   * - mismatches, unknown values
     - 0, 0
     - 0, 0
   * - gated flip-flops clocked in at least one capture
     - 578 of 41,450
     - 41,450 of 41,450
   * - flip-flops changed in at least one capture
     - 9,213
     - 44,379
   * - gates open in each capture
     - 17
     - 24 to 37
   * - flip-flops held by closed gates in each capture
     - 40,872
     - 36,288 to 40,874
   * - wall time
     - 26 s
     - 3 min 31 s

The wall time was taken with the whole check held on four cores
(``taskset -c 0-3``) while other runs loaded the machine. It splits into
about 10 s to read the netlists and plan (the search itself takes 1 s),
2 min 19 s for the routed runs, 59 s for the expectation run and 3 s to
compare. Two earlier passes with the expectation split into four runs took
3 min 21 s (seed 1) and 3 min 53 s (seed 2), and seed 2 also opens and
closes 1,549 of 1,549 gates in 64 captures.

On the spared levels of release 1.3 (``make spares-checks``: the spared
top's and the spared lane's routed netlists against the patched top's and
the lane's synthesized netlists, seed 1), in 3 minutes 51 seconds::

  scan_capture: gates: 1549 of 1549 clock gates opened in at least one capture and closed in at least one, 0 gate states of all captures differ from the plan, 0 goals refused by the plan
  scan_capture: flops: 41450 of 41450 gated flops clocked in at least one capture, 44379 of 62778 flops changed in at least one
  scan_capture: PASS 64 captures, 62778 flops compared in each, 0 mismatches, 0 unknown, 1549 of 1549 clock gates opened and closed, 1620 spare flops left out

The 1,620 spare flip-flops are the 708 of the top's 354 clusters and the
228 of each lane's 114.

Seen to fail
------------

One expected bit flipped after capture 5, which opened the bound gate of
query 14 in every column, fails on that flip-flop::

  make scan-capture CAPTURE_BUILD=$PWD/build/sim/capture-gates/flip \
    CAPTURE_TOP_ROUTED=$PWD/build/eco1/flow/results/asap7/spf_top/base/6_final.v \
    CAPTURE_TOP_SYNTH=$PWD/build/eco1/synth/spf_top.v CAPTURE_MACROS="$(ls $PWD/build/eco1/src/sim/macros/*.sv)" \
    CAPTURE_EXPECT_PLUSARGS="+flip_capture=5 +flip_expected=36927"
  scan_capture: MISMATCH capture 5 chain 44 position 173 u_lane2/g_column[0].u_column.g_query[14].high_bound[6]$_DFF_P_: routed 0, expected 1, loaded 1, gate u_lane2/g_column[0].u_column.g_query[14].u_bound_gate.u_cell open
  scan_capture: FAIL 64 captures, 62778 flops compared in each, 1 mismatches, 0 unknown, 1549 of 1549 clock gates opened and closed, 0 spare flops left out

With ``CAPTURE_MAX=32`` the plan stops after 32 captures and the check
lists every gate never opened::

  scan_capture: 768 clock gates never opened
  scan_capture: FAIL 32 captures, 62778 flops compared in each, 0 mismatches, 0 unknown, 781 of 1549 clock gates opened and closed, 0 spare flops left out

A copy of the routed lane whose ``g_column[0]`` query 0 gate has ENA tied
to a TIELO cell is refused by the plan with its reason, and fails on the
gate state, the flip-flops behind it and the coverage::

  scan_capture: gate u_lane0/g_column[0].u_column.g_query[0].u_bound_gate.u_cell cannot be opened: the enable is constant 0 with test_mode at 1, scan_en at 0 and scan_in at 0
  scan_capture: FAIL capture 63 gate u_lane0/g_column[0].u_column.g_query[0].u_bound_gate.u_cell is 0 when routed and 1 in the expectation
  scan_capture: FAIL 64 captures, 62778 flops compared in each, 51 mismatches, 0 unknown, 1545 of 1549 clock gates opened and closed, 0 spare flops left out

Copies of both routed netlists with spare cells added (5 clusters at the
top and 3 in the lane, each with a TIELO and TIEHI cell, four gates and two
SDFHx1 with CLK, D, SI and SE on the TIELO net) pass with
``34 spare flops left out``. One more flip-flop in the lane named
``extra_hold_0`` fails in the prepare step, before any simulation::

  scan_capture: FAIL lane flop extra_hold_0 is only in the routed netlist

Not checked
-----------

The plan targets clock gates only. Flip-flops whose load enable is a
multiplexer in the logic are exercised by the random part of each load, and
18,399 flip-flops did not change in any of the 64 captures. The memories'
read words are still forced, so their read path is not exercised in
capture. The search runs on the routed netlists, and the synthesized
netlists follow only through the simulation, which shows each gate in the
same state in both. The simulation is zero-delay with one slow edge a
capture. The spare handling was first tried on copies of the netlists into which
spare cells were written for the test, and then ran on the spared levels
above. The simulator starts compile threads
of its own beyond ``CAPTURE_THREADS`` for a few seconds a run, so the four
parts can briefly use more than four cores unless you hold them on four
as above.
