Hand-off 02: the views of release 1.1
=====================================

``make handoff`` ran on the build of runs lane-21 and top-44 (commit
f9471f0, tag v1.1), right after its ``make signoff``, from 00:25 to 01:12
(2,777 s), and exited 0. It wrote ``build/handoff/spf_lane`` and
``build/handoff/spf_top``. CI ran beside it (below).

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
    views_compare: SS disagrees, view pessimistic: m_axis_tready hold: view 239.04 ps, routed 233.76 ps, difference +5.28 ps against 2.34 ps
    views_compare: FF disagrees, view pessimistic: m_axis_tready hold: view 148.69 ps, routed 146.20 ps, difference +2.49 ps against 1.46 ps

The port listed is the one of release 1.0 (review row C10), by the same
amount to within 0.02 ps.

The mean clock arrival at the top's port registers, from the bare ``clk``
pin, is 328.6 ps at SS, 247.9 ps at TT and 202.3 ps at FF, against 324.8,
244.8 and 199.6 ps in release 1.0: the M8 straps added after routing lie
over the clock's M7 wires (run record ir-02). The path from ``rst_n`` to
``s_axis_tready`` is 92.6, 63.9 and 48.2 ps at SS, TT and FF, as before.
The top's LEF has 378 VDD and 351 VSS pin shapes on M9, against 189 and
171.

Constraints and maps
--------------------

The stand-alone SDC of each level and mode read back to setup and hold equal
to the project's constraints (``sdc_timing: pass`` six times). The scan map
traced all 76 chains from the routed netlists, and ``doc/scan_map.tsv``
matches it. ``doc/bist_map.tsv`` matched the map traced from the design and
the routed netlists.

BIST
----

On both routed netlists together at 0.740 ns::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 80 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 2449 s of runs

Timing of each power group in the bist mode::

    bist_timing: SS setup: worst 33.6 ps, staging collars
    bist_timing: SS hold: worst 61.5 ps, lanes_0_1 collars
    bist_timing: FF setup: worst 314.3 ps, staging collars
    bist_timing: FF hold: worst 18.6 ps, lanes_0_1 collars

The worst SS setup path runs from ``u_staging.u_bist_ctrl.wdata`` to the
write data of ``u_staging.g_column[5].u_edge_ram``, as in release 1.0
(34.4 ps there).

CI
--

The continuous integration run (``.ci/run``, which calls ``make ci``) ran on
commit f9471f0 (tag v1.1) from a fresh clone with an empty HOME, beside
this hand-off, from 00:25:41, and passed in 1,584 s (26.4 minutes). Alone
on the machine, on commit b30c32d, it took 1,475 s (run record ci-01).
