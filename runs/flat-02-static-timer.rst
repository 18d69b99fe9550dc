Flat run 02: the static timer of the sign-off runs, and trials of an input margin
===============================================================================

Flat timing of the layout of run top-31 (``make flat-timing`` as it stood,
in the router's own timer) read -32.8 ps setup at SS in func and bist, on
the feed-through from ``rst_n`` to ``s_axis_tready``. Its report shows the
cause. Both port delays count from one lane register's clock pin
(``-reference_pin``, from the mean clock arrival over every register, lanes
included), so launch and capture share the whole clock path, and yet the
report takes the pin's late arrival for the launch and its early arrival for
the capture with no reconvergence credit::

    413.8 ^ u_lane2/g_column[0].u_column.g_query[7].low_bound[1]$_DFF_P_/CLK
    296.0  709.8 v input external delay
    ...
   1094.1 ^ u_lane2/g_column[0].u_column.g_query[7].low_bound[1]$_DFF_P_/CLK
    -22.0 1072.1   clock uncertainty
      0.0 1072.1   clock reconvergence pessimism

The same script in OpenSTA, the timer of the sign-off runs, gives that path
+26.9 ps setup and +73.0 ps hold. OpenSTA also drives the clock port as
sign-off does (56.3 ps at ``clk`` against 31.8 ps). ``make flat-timing`` now
runs in OpenSTA, one mode and corner a session, all six side by side (about
four minutes).

Flat timing of run top-31 in OpenSTA
------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -4.8 / -10.0
     - +16.4
   * - func, FF
     - +72.8 / 0
     - +6.6
   * - bist, SS and FF
     - as func
     - as func
   * - shift, SS / FF
     - +1,882.9 / +1,928.8
     - +16.4 / +6.6

Three input paths miss at SS: ``m_axis_tready`` to the enable of
``u_collector.g_output_gate[4]`` (-4.8 ps), ``s_axis_tvalid`` to
``u_ingress.slot_code[285]`` (-4.3 ps) and to ``slot_code[348]`` (-1.0 ps).
The reference register of the flat run is clocked 11.5 ps after that of the
top alone (405.4 against 393.9 ps late arrival), which every input path
loses; the top alone meets these paths with +6.7 and +7.2 ps.

Trials that were not kept
-------------------------

Each trial ran in a scratch checkout from the layout of run top-31, and was
judged by ``signoff run ... --only slack`` on the top alone and by flat
timing in OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Top setup / hold (ps)
     - Flat setup, SS (ps)
     - Flat hold, FF (ps)
   * - Flow constraints: inputs 25 ps tighter, ``s_axis_tready`` 45 ps tighter
     - +5.5 / +3.0
     - +9.1
     - +3.0
   * - Flow constraints: inputs 25 ps tighter only
     - -74.2 / +1.5
     - not run
     - not run
   * - The ECO's repair with inputs 15 ps tighter
     - +6.7 / +6.6 (unchanged)
     - -4.8
     - +6.6

The first trial passes, but its 45 ps on ``s_axis_tready`` rested on the
router timer's missing credit, which OpenSTA shows to be no limit (+26.9
ps), so it has no reason and was not kept. Without it the clock tree came
out with 17 levels instead of 10 (latency 259 to 546 ps against 214 to
444 ps), the mean arrival moved behind the swap bus gate, and
``m_axis_tready`` to ``u_collector.fifo_count[2]`` missed by 74.2 ps: a
change of the constraints from synthesis on moves the tree far more than the
margin itself. In the ECO the router's timer still saw the feed-through at
-40.9 ps, since it gives no credit there, and its repair stopped on that
endpoint (one cell resized) without reaching the three input paths, which
its own extraction and mean arrival put within the margin.

The miss was closed in run top-33 by the ECO, with the causes above in
hand (record ``top-33-eco-inputs.rst``): flat timing there passes at
+18.4 ps.
