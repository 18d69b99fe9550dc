Top run 17: SLVT swap back, whole sign-off
==========================================

The flow of run 16 with ``flow/top/recover_vt.tcl`` after the hold repair of
the tree step: 16,250 SLVT cells swapped back to LVT, 6,969 kept, and the
share after the tree went from 36.2% to 10.9%. The flow ran from the tree to
GDS in about 6 minutes. The whole sign-off then ran on it::

    signoff run signoff/spf_top.toml --out build/signoff/spf_top

No other sign-off ran at the same time. It took about 35 minutes::

    SIGNOFF FAIL spf_top (not signed off): 22 passed; failed: structure, crossings, electrical, constrained; open: slack, clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

``structure``, ``crossings`` and ``constrained`` failed only because their
pending rows no longer covered anything: the unread ``s_axis_tdata`` bits are
listed under ``[[allow]]``, and the lane views now carry the chain-end arcs.
Those rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
   * - setup, func and bist, SS
     - -244 ps (``rst_n`` to ``s_axis_tready``)
     - -42.3 ps, 90 of 26,513 endpoints, -0.80 ns in all
   * - setup, shift, SS
     - met
     - +1,905 ps
   * - hold, FF (all modes)
     - -20 ps, scan inputs
     - -2.8 ps, 3 endpoints (``u_swap.cfg_edge`` chain links)
   * - setup / hold, TT
     - -
     - +70.1 ps / +4.5 ps
   * - port register skew, SS
     - 43.7 ps, 13 of 847
     - 48.4 ps, 74 of 844 (limit 37 ps)
   * - static drop, VDD / VSS
     - 1.89% / 2.14%
     - 1.89% / 2.09% (limit 2.2%)
   * - router violations, opens, shorts
     - 0
     - 0
   * - DRC deck
     - clean on 403 of 2,014 windows
     - clean on 403 of 2,014 windows
   * - gate-level runs, synthesized and final netlist
     - pass
     - all 24 pass
   * - equivalence, final netlist
     - pass
     - 9,578 registers and 292 outputs proved, with ``scan_en`` and ``test_mode`` at 0

The worst setup path runs from ``u_swap.cfg_edge[364]`` in the spine to the
``u_lane1/cfg_edge[364]`` pin, a chain of about fourteen SLVT buffers: the
swap bus and the tuple bus cross up to about 500 um to the far lane edges.
The port registers behind the collector output clock gates arrive up to
48 ps after the mean: extracted, the mean arrival is 352 ps against the 415 ps
that the tree step estimated, and the gated subtrees did not speed up with the
rest. ``electrical`` fails on six pins whose slew is above the limit (the
``test_mode`` net to ``u_lane2``, 372 ps against 287 ps) and on
``s_axis_tvalid``, whose port buffer the repair after the tree removed.
``levels`` is open because the lane GDS had been merged again after the
lane's whole run (a new date in the file); ``flow/lane/lane.mk`` now merges
only when the routed lane changes.

A trial (run 18, in a scratch folder) added an ECO after detailed routing on
extracted wires that moved the output clock gates one or two tree levels up.
It brought their registers within 20 ps of the mean but took setup from
-48 ps to -104 ps on the lane to collector paths before repair and -56 ps
after it, with 2,213 hold buffers, so the gates stay where the tree puts them
and the ECO (``flow/top/eco.tcl``) repairs slew, setup and hold only.
