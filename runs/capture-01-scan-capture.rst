Capture 01: scan capture timed and simulated
============================================

Until release 1.1, capture (``test_mode`` at 1, ``scan_en`` at 0) was timed
in no sign-off mode, and the scan shift simulation held both controls at 1
(review row C11). The locked limits now give ``clk`` its 10 ns period and
the test ports 40% of it in a ``capture`` mode at both levels.

Timing
------

``constraints/spf_lane_capture.sdc`` and ``constraints/spf_top_capture.sdc``
read each level's shift constraints (10 ns clock, ``test_mode`` at 1, the
test port budgets) and hold ``scan_en`` at 0, so every scan flip-flop takes
its functional input and every clock gate follows its functional enable.
Held so, ``scan_en`` itself was timed in no mode; from release 1.6 the
capture mode leaves it free and times it from its port (run record
scan-01). The
frozen constraint files are unchanged, so the layouts of release 1.1 are not
rebuilt. Both sign-off configurations and ``spf_top_eco1`` have the mode,
and ``make flat-timing`` times it flat.

Sign-off timing of the capture mode, on the layouts of release 1.1 (lane and
frozen top, ``--only timing`` and ``--only slack`` at commit 93256bb's
working tree) and of the ECO top (run eco1-12):

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Level
     - Corner
     - Slack
     - Worst path
   * - lane, setup
     - SS
     - +3.267 ns
     - ``cfg_bound[6]`` input (budget 65% of 10 ns) to ``bound_in[6]``
   * - lane, setup
     - FF
     - +3.378 ns
     - the same
   * - lane, hold
     - SS
     - +30.6 ps
     - ``query_in[3]`` to the SI pin of ``query_in[2]``
   * - lane, hold
     - FF
     - +7.2 ps
     - ``tuple_code[56]`` input to ``tuple_code_in[56]``
   * - top, setup
     - SS
     - +1.877 ns
     - ``rst_n`` to ``s_axis_tready`` (budgets 40% of 10 ns)
   * - top, setup
     - FF
     - +1.927 ns
     - the same
   * - top, hold
     - SS
     - +20.5 ps
     - ``u_collector.g_output_data[2].data[1]`` to ``g_output_data[1].data[41]``
   * - top, hold
     - FF
     - +8.2 ps
     - ``u_collector.g_output_data[2].data[13]`` to ``g_output_data[3].data[54]``

The ECO top gives the same four top figures. Flat timing of the frozen top
with its four lanes in capture at FF: setup +1,926.5 ps, hold +8.2 ps. At
10 ns, setup in capture is decided by the port budgets, and hold by the same
paths as in ``func``. Note that the kit's scan flip-flop checks hold at SI
whatever ``scan_en`` holds, so the chain links stay timed for hold in
capture (the lane's SS hold path above); this is pessimistic and passes.

Simulation
----------

``make scan-capture`` (``tb/spf_capture_tb.sv``, ``scripts/scan_capture.py``)
runs on the routed top with the four routed lane netlists:

1. It traces all 76 chains from each ``scan_out`` back to its ``scan_in``
   through the SI pins, buffers, inverters and the ``test_mode`` gates of the
   chain ends, and checks them against both scan maps (length, first and
   last flip-flop, inversions), and that every routed flip-flop is on
   exactly one chain.
2. It shifts in a seeded pattern (895 edges at 10 ns), applies one capture
   edge with ``scan_en`` at 0, ``rst_n`` at 1 and fixed values on the
   functional inputs, and shifts out. Each memory's read word is forced to a
   seeded value after the load and recorded before the capture edge.
3. The expectation comes from the synthesized netlists of both levels, in a
   second simulation: each flip-flop is set to the loaded value, each memory
   drives the recorded word, and one clock edge is applied, so that a closed
   clock gate keeps its flip-flops as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top
   * - flip-flops compared (10,730 top, 4 x 13,012 lane)
     - 62,778
   * - mismatches
     - 0
   * - unknown values, in either simulation
     - 0
   * - flip-flops held by a closed clock gate
     - 40,872 (1,532 of 1,549 gates closed)
   * - flip-flops that changed at the capture edge
     - 9,213
   * - run time
     - 29 to 37 s

Seeds 2 and 3 and the ECO top (its routed netlist against its own
synthesized netlist) also pass. The check was seen to fail on a wrong
expectation (one expected bit flipped: ``MISMATCH chain 13 position 802
u_lane0/edge_in[19]$_DFF_P_: routed 1, expected 0``, 1 mismatch), on a
wrong load pattern (27,866 mismatches), on an AND2 changed to OR2 in a copy
of the routed top (5 mismatches), and on an X put into the expectation.

Weaknesses
----------

With random loads only 12 to 20 of the 1,549 clock gates open, mostly
because each lane's bound gates decode one query in 64, so about 40,000 of
the gated flip-flops are checked only for holding their value. The
memories' read words are forced, so their own read path (enable and
address) is not exercised in capture. The simulation is zero-delay with
one slow capture edge and one set of input values. The expectation comes
from the same synthesis run as the routed netlist, whose match with the RTL
is the equivalence checks' task. The lane was not simulated alone; the top
run drives all four routed lanes.
