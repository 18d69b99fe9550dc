Top runs 23 to 25: ECO stage, east swap bus rows, whole sign-off
================================================================

Run 23
------

The settings of run 20 (ECO after detailed routing: slow drivers, setup and
hold repair, SLVT swap back), laid out again in the main build folder; whole
sign-off with ``--record``. The RTL of the next run was edited while this
sign-off ran, so its ``levels`` check (the lane verdict lists the RTL files)
and its power and IR figures, taken from a bench run on the edited RTL
(power 522 mW against 117 mW, drop 4.8%), do not describe this layout; its
timing, electrical and clock figures do:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 23
   * - setup, func and bist, SS
     - -42.3 ps, 90 endpoints
     - -36.6 ps, 120 endpoints, -0.99 ns in all (``scan_in[28]`` to ``u_lane1/scan_in[0]``)
   * - hold, FF
     - -2.8 ps
     - met (+5.4 ps)
   * - port register skew, SS
     - 48.4 ps
     - 41.4 ps, 62 of 844
   * - slew
     - 6 pins, 372 ps on the ``test_mode`` net
     - 5 pins, 350 ps on the same net, whose port buffer was now kept
       as a BUFx2 and which the ECO, reading slews with ``test_mode`` held,
       had not seen

Run 24 (scratch folder) and run 25
----------------------------------

RTL commit 8790702 gives the east lanes their own copy of the swap bus accept
and edge rows (1,152 flops; the top now has 10,730 flops, 12 chains of 894
or 895). Run 24 laid it out in a scratch folder (-15.7 ps after the ECO, flow
mode, from -32.2 ps) and run 25 in the main folder with the ECO reading slews
with ``test_mode`` free. After the tree 6.0% SLVT cells, after the ECO 4.2%.

The whole lane sign-off ran again first (the lane verdict lists all RTL
files, and the RTL had changed): SIGNOFF PASS, 28 checks. The whole top
sign-off then ran on run 25 with ``--record`` (about 38 minutes, nothing
else heavy beside it but the scan shift simulation and the floorplan check)::

    signoff run signoff/spf_top.toml --out build/signoff/spf_top --record
    SIGNOFF FAIL spf_top (not signed off): 26 passed; failed: ir, clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed only on its pending row, which no longer covered anything
(port register skew 33.7 ps against 37 ps) and is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 25
   * - setup, func and bist, SS
     - -42.3 ps, 90 endpoints
     - -10.6 ps, 8 of 28,817 endpoints, -0.043 ns in all
       (``u_lane2/match_vector`` to ``u_collector.g_output_data[2]``)
   * - setup, func, TT / shift, SS
     - +70.1 ps / +1,905 ps
     - +64.0 ps / +1,896 ps
   * - hold, FF, every mode
     - -2.8 ps
     - +6.4 ps
   * - port register skew, SS
     - 48.4 ps
     - 33.7 ps (limit 37 ps)
   * - slew, capacitance, port buffers
     - 6 slews over, one port without buffer
     - pass
   * - static drop, VDD / VSS
     - 1.89% / 2.09%, lanes' power not counted
     - 4.83% / 4.98% with the four lanes' 404 mW counted (limit 2.2%)
   * - levels (lane verdict on this GDS and RTL)
     - open
     - pass, 144,340 cells in all levels
   * - DRC deck, LVS, routing, equivalence, gate-level runs
     - pass
     - pass
   * - synthesized / placed cells, SLVT share routed
     - 30,457 / 64,227 / 10.9% after the tree
     - 32,756 / 69,983 / 4.2% (project check)

The drop is reported at one node of each lane on M1, at the lane's centre,
where the top's analysis attaches the lane's current; the lane's own run
reads 0.20% inside it. Where the 34 mV arise between the top's bumps and
that node has not been found. Earlier top runs left the lanes' power out
because their ``levels`` check was open, so their 2.1% did not include it.

Flat timing over the routed top and the four lane placements
(``make flat-timing``, build/signoff/flat):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - FF setup / hold
   * - func
     - -30.2 ps / +1.8 ps
     - +43.9 ps / -2.5 ps
   * - bist
     - -30.2 ps / +1.8 ps
     - +43.9 ps / -2.5 ps
   * - shift
     - +1,836 ps / +1.8 ps
     - +1,900 ps / -2.5 ps

The flat setup miss runs from ``m_axis_tready`` to the output clock gate
enables: the flat mean clock arrival includes the lane registers and moves
the port budgets. The flat hold miss is the ``rst_n`` to ``s_axis_tready``
feed-through. The scan shift simulation of the routed netlists passes (76 of
76 chains, longest 895 flops), and the floorplan and scan target check
passes at the top (11 of 11).

Placed timing of run 25 (``make congestion-top``, ideal clocks, test
controls at 0): setup -95.9 ps, TNS -672 ps, worst from ``scan_in[28]`` to
``u_lane1/scan_in[0]``; after the study's global route -57.3 ps. Hold
+9.7 ps. The study's global route overflows by 522 on the adjusted capacity.
