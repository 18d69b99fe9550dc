Top runs 38 to 41: the port registers within 30 ps, and the staging via
=======================================================================

Run top-33 left the port registers up to 36.5 ps from their mean clock
arrival at SS and 30.5 ps at TT, against the specification's 30 ps at every
corner. Runs 38 to 41 take the ECO of trial runs top-34 to top-36 (moving an
output clock gate by its latest register, hold repair to 10 ps, sizing of
weak buffers) onto the grid of run top-33, whose M5 straps stay 0.216 um
wide. Each was laid out from the netlist in a scratch checkout, from the lane
of run lane-18 (its GDS and netlist byte for byte).

Run 38: every late gate moved
-----------------------------

On the ECO's own extraction the gates behind ``g_output_gate[0]``,
``[2]`` and ``[4]`` had their latest registers 38.4, 30.3 and 27.1 ps after
the mean, and each moved one tree level up. Sign-off (``--only
slack,clocks``) then read::

    fail setup/func/SS: -0.004046 ns (at least 0), m_axis_tready to u_collector.g_output_gate[4].u_output_gate.u_cell/ENA
    port_skew/func/SS/clk: 0.028177 ns (at most 0.037), u_collector.m_axis_tkeep[22]$_DFF_P_/CLK at 0.3394, mean 0.3676

The move put ``g_output_gate[4]``'s clock pin on the net of
``clkbuf_2_1__f_clk``, 38.6 ps earlier, which cost its enable path from
``m_axis_tready`` (through three buffers and an OR2) the same, and put its 34
registers up to 28.2 ps early. The gate of ``[2]`` did not get earlier at all
(its latest register went from +30.3 to +30.5 ps): its new net is that of
``[0]``'s parent, which the move of ``[0]`` had loaded.

Run 40: the enable kept at 10 ps
--------------------------------

``lift_clock_gate`` now leaves a gate where the move would take its enable's
setup slack below a margin, and predicts that slack as the enable's slack
less the delay of the buffer that the gate leaves. With the margin at the
ECO's setup margin of 10 ps, ``g_output_gate[0]`` stayed (32.5 ps less
24.4 ps), and the port registers would have stayed as in run top-33. It was
not signed off. Its own sign-off run 38 had read that enable at more than
24 ps after the same move, so this timer is pessimistic there.

Run 41: the enable kept at 5 ps
-------------------------------

With ``TOP_ECO_ENABLE_MARGIN`` at 5 ps, ``g_output_gate[0]`` and ``[2]``
moved and ``[4]`` stayed (9.5 ps less 38.6 ps)::

    eco: u_collector.g_output_gate\[0\].u_output_gate.u_cell moved one tree level up
    eco: u_collector.g_output_gate\[0\].u_output_gate.u_cell, 64 registers, latest +22.1 ps from the mean
    eco: u_collector.g_output_gate\[4\].u_output_gate.u_cell stays, its enable slack 9.5 ps would fall by 38.6 ps

The hold repair to 10 ps inserted 3,888 buffers on 284 endpoints. The ECO's
own timer read +7.2 ps of setup with the inputs 25 ps tighter and +8.4 ps of
hold. Sign-off (``--only slack,clocks``) read setup +21.3 ps at SS on the
``rst_n`` to ``s_axis_tready`` feed-through, as in run top-33, hold +8.1 ps at
FF, and the port registers within 26.9 ps of their mean at SS::

    port_skew/func/SS/clk 0.026949 ns (at most 0.037), u_collector.m_axis_tkeep[13]$_DFF_P_/CLK at 0.3937, mean 0.3668
    port_skew/func/TT/clk 0.019998 ns (at most 0.037), u_collector.g_output_data[0].data[50]$_DFF_P_/CLK at 0.2886, mean 0.2686

The latest register is now one of the 34 behind ``g_output_gate[4]``, which
stayed, 3.1 ps inside the specification's 30 ps. Run 41 is the committed
layout, and its records (``runs/signoff.csv``) were renewed from a run of the
placement, power, routing, slack, constrained and exceptions checks with
``--record``.

Run 39: the wider grid with a via name of its own
-------------------------------------------------

Run 39 took the grid of run top-36 (M8 and M9 at 5.4 um, M5 0.408 um) and
limited the staging M4 to M5 vias to one column of cuts
(``add_pdn_connect -max_columns 1``). The top's vias then took no name of a
lane via (the new check of the final stage, ``scripts/check_via_names.py``,
passes). Leaving the technology's VIA45 out instead
(``-dont_use_vias``) left every staging memory's VDD pin unconnected
(PSM-0069). The placement differed from run top-36's, and after its repairs
the ECO's timer read -49.4 ps of setup with the inputs 25 ps tighter, about
-24 ps against the real budgets, so run 39 was not signed off and the grid
stays that of run top-33.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 33
     - Run 38
     - Run 41
   * - setup, SS
     - +21.3 ps
     - -4.0 ps
     - +21.3 ps
   * - hold, FF
     - +6.6 ps
     - +9.1 ps
     - +8.1 ps
   * - port register skew, SS / TT / FF
     - 36.5 / 30.5 / 26.8 ps
     - 28.2 / 23.7 / 22.7 ps
     - 26.9 / 20.0 / 18.7 ps

The check of via names was seen to fail on a copy of a top DEF in which
the via ``VIA45_1_7_58_58`` was renamed ``VIA45_1_2_58_58``::

    check_via_names: VIA45_1_2_58_58 differs
    check_via_names: FAIL 1 via names defined differently, 0 shared alike
