Top run 33: the ECO meets the inputs for flat timing
====================================================

Flat timing of run top-31 in the static timer of the sign-off runs missed
setup at SS by 4.8 ps on three input paths (run record flat-02). Their
budgets count from the flat mean clock arrival, which the lane register
nearest it puts 11.5 ps after the top's own mean register. The ECO after
detailed routing (``flow/top/eco.tcl``) did not see them, for two reasons
found in its log:

* its own extraction and mean arrival read these paths about 10 ps better
  than sign-off, so a tighter budget of 15 ps left them unrepaired;
* its timer gives no reconvergence credit on the feed-through from ``rst_n``
  to ``s_axis_tready``, reads it about 40 ps short, and its setup repair
  stopped on that endpoint.

Changes
-------

* The ECO's setup repair meets the inputs with 25 ps more
  (``TOP_ECO_INPUT_MARGIN``). Sign-off modes keep the budgets.
* The ECO's setup repair leaves the ``rst_n`` to ``s_axis_tready``
  feed-through out. Sign-off and flat timing time it (+26.9 ps at SS in
  flat timing of run top-31).
* With both, the repair fixed the ``s_axis_tvalid`` paths, and one miss was
  left in flat timing (-3.4 ps): ``m_axis_tready`` to the enable of
  ``u_collector.g_output_gate[4]``, through a BUFx2 that the flow holds as a
  port buffer and the repair may not touch. The ECO now sizes each buffer
  of drive 2 or 3 on the paths from ``m_axis_tready`` to the output clock
  gates up to a BUFx6f (one buffer, ``max_length38247``) and routes its nets
  again.

The trials ran in a scratch checkout from the layout of run top-31; run 33
is the same change in the main folder (the final DEF is byte for byte the
scratch one). Only the route stage and after were redone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Margin and feed-through only (trial)
     - Run 33
   * - top setup, SS (sign-off)
     - +6.7 ps
     - +6.7 ps
     - +21.3 ps
   * - top hold, FF (sign-off)
     - +6.6 ps
     - +6.6 ps
     - +6.6 ps
   * - flat setup, SS
     - -4.8 ps (TNS -10.0)
     - -3.4 ps (TNS -3.4)
     - +18.4 ps (TNS 0)
   * - flat hold, FF
     - +6.6 ps
     - +6.6 ps
     - +6.6 ps

Whole sign-off
--------------

The top's whole sign-off ran on run 33 with ``--record`` (``runs/signoff.csv``
holds its figures)::

    SIGNOFF OPEN spf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.3 ps at SS, hold +6.6 ps at FF, port register skew 36.5 ps, the
drop 4.83% and 4.97% (open, tool item), DRC, LVS, equivalence and the
gate-level runs pass. ``make flat-timing`` passes in all six sessions (func
and bist: +18.4 ps setup at SS, +6.6 ps hold at FF; shift +1,877.3 ps and
+1,926.5 ps). ``make drop-check`` passes (1.96%), the scan shift simulation
shifts all 76 chains as mapped, and ``make check-targets`` fails only the
shared drop budget on the sign-off figure. SLVT cells are 1.8% of the top.
The flow's own CI run was not repeated on this commit.
