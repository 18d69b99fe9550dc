Top run 15: ready port path, lane chain-end arcs, SLVT buffers barred
=====================================================================

Changes against run 14, each from a figure of run 14:

* RTL: the ingress accept is taken from the ``s_axis_tready`` register
  alone, so the AND gate with the ``rst_n`` pin drives only the port
  (``rst_n`` to ``s_axis_tready`` -244 ps, 41 handshake paths to -68 ps).
* The lane timing views are written in the flow's mode, with ``test_mode``
  at 1, so that they carry the clock to ``scan_out`` arcs (64 unconstrained
  ports and 64 crossings in run 14).
* The top constraints hold the lane chain ends at 0 in ``func`` and ``bist``
  (each lane gates them with ``test_mode``), and give the ``scan_out`` ports a
  shift period in the flow's mode. Without these, the lane chain ends were
  timed at 740 ps across the die and missed by 221 ps after the tree.
* SLVT buffers and inverters were barred in every repair of the top
  (29.8% SLVT in run 14).
* Each collector output clock gate whose registers lie more than 15 ps after
  the mean moves one tree level up (port skew 43.7 ps against 37 ps).
* The repair after the tree gives the scan inputs 30 ps of hold margin.

Results
-------

The flow ran from the netlist to GDS in about 10 minutes. Figures read from
the routed top with its extracted parasitics, sign-off constraints in
``func``, slow corner, by a scratch timing session (not the sign-off
command):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (sign-off)
     - Run 15
   * - ``rst_n`` to ``s_axis_tready``
     - -244 ps
     - met (not among the 342 failing endpoints)
   * - setup WNS / TNS, func, SS
     - -244 ps / -
     - -69.3 ps / -6,438 ps, 342 endpoints
   * - SLVT cells, routed
     - 29.8%
     - 5.5% (3,557 of 65,017)
   * - collector output gates, registers from the mean, slow
     - up to +44 ps
     - -1.5 to +12.4 ps after moving two gates up
   * - global route overflow
     - 2,626
     - 2,631

The failing paths are the long wires from the ingress and the swap to the
lane pins (``u_lane3/tuple_code``, ``u_lane1/cfg_edge``) and from the lanes to
the collector output registers. Each is a chain of ten to twelve LVT
``BUFx2`` and ``BUFx3`` buffers at 40 to 57 ps a stage: without SLVT
buffers the repair had no buffer fast enough for the 400 to 500 um crossings
in the budget. The next run lets the setup repair use SLVT, gives spare slack
back by the repair's power recovery, and bars SLVT buffers only in the hold
repair.
