Hand-off 01: the views of release 1.0
=====================================

``make handoff`` ran on the build of runs lane-19 and top-42 (commit
e7cd0d6, tag v1.0), right after its ``make signoff``, from 19:15 to 19:57,
and exited 0. It wrote ``build/handoff/spf_lane`` and
``build/handoff/spf_top``.

Views
-----

The lane's GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF, and the
top's GDS (four lane placements checked in it), LEF, netlist, SPEF and
Liberty at the three corners. Each top view was written by the router in a
session of its own corner and compared port by port with the routed top in
the static timer::

    views_compare: pass SS, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: pass TT, 2006 figures of 1002 ports agree, 0 pessimistic
    views_compare: pass FF, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: SS disagrees, view pessimistic: m_axis_tready hold: view 234.65 ps, routed 229.36 ps, difference +5.29 ps against 2.29 ps
    views_compare: FF disagrees, view pessimistic: m_axis_tready hold: view 145.80 ps, routed 143.30 ps, difference +2.50 ps against 1.43 ps

The router's timer gives one AO221 arc on that hold path about 5 ps less
than the static timer, so the view asks more hold than the routed top
needs. Such a view is safe to use and is handed over with the port listed;
a difference on the other side fails, which was seen on a copy of the SS
view with that hold 20 ps short (``views_compare: FAIL SS, 1 figures
optimistic, 0 pessimistic``). Written instead in the static timer (trial on
the layout of run top-38), the views differed from the routed top by 13 to
52 ps in every port group, so the router writes them.

The mean clock arrival at the top's port registers, from the bare ``clk``
pin, is 324.8 ps at SS, 244.8 ps at TT and 199.6 ps at FF.

Constraints and maps
--------------------

The stand-alone SDC of each level and mode read back to setup and hold equal
to the project's constraints (``sdc_timing: pass`` six times). The scan map
traced all 76 chains from the routed netlists (12 top chains of 894 or 895
flops, 64 lane chains of 813 or 814). ``doc/bist_map.tsv`` matched the map
traced from the design. ``doc/scan_map.tsv`` still held the first and last
flip-flops of a trial layout and was written again from this one
(``make scan-map-doc``); lengths and parities were unchanged.

BIST
----

On both routed netlists together at 0.740 ns::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 79 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 2101 s of runs

Timing of each power group in the bist mode::

    bist_timing: SS setup: worst 34.4 ps, staging collars
    bist_timing: SS hold: worst 61.5 ps, lanes_0_1 collars
    bist_timing: FF setup: worst 314.7 ps, staging collars
    bist_timing: FF hold: worst 18.6 ps, lanes_0_1 collars

The worst SS setup path runs from ``u_staging.u_bist_ctrl.wdata`` to the
write data of ``u_staging.g_column[5].u_edge_ram``, and the worst FF hold
path from ``u_lane1/bist_mode_in`` to the write data of a lane edge memory.

CI
--

The continuous integration run (``.ci/run``, which calls ``make ci``) ran on
tag v1.0 from a fresh clone with an empty HOME, beside this hand-off, and
passed in 2,164 s (36 minutes), against 2,052 s for the landing of commit
c59335c.
