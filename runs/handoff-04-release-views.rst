Hand-off 04: the views of release 1.3, the spared levels
========================================================

``make handoff`` ran on the development build of runs lane-spares-03 and
top-spares-01, from the checkout of commit 8a678e3, from 12:00:45 to
12:47:25 (46.7 minutes), and exited 0. Its layouts are those that the clean
build of the release (runs lane-spares-04 and top-spares-02) rebuilt byte
for byte. It ran beside the first half of that clean build, under a
watchdog outside the project that would have paused it above 40 GB in use;
it never did. The levels that it hands over are the spared lane and the
spared top: their GDS, LEF, netlist, SPEF, Liberty, port budgets,
stand-alone SDC, scan map, spare maps, BIST runs and summaries, from the
``HANDOFF_LANE_*`` and ``HANDOFF_TOP_*`` variables of the Makefile.

Views
-----

Each top view was written by the router in a session of its own corner and
compared port by port with the routed spared top in the static timer::

    views_compare: pass SS, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: pass TT, 2006 figures of 1002 ports agree, 0 pessimistic
    views_compare: pass FF, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: SS disagrees, view pessimistic: m_axis_tready hold: view 239.07 ps, routed 233.78 ps, difference +5.28 ps against 2.34 ps
    views_compare: FF disagrees, view pessimistic: m_axis_tready hold: view 148.71 ps, routed 146.21 ps, difference +2.50 ps against 1.46 ps

The port listed is the one of the earlier releases (review row C10), by the
same amount within 0.03 ps. The lane's views were written from the spared
lane, one corner a session.

Constraints and maps
--------------------

The stand-alone SDC of each level and mode, capture included, read back to
setup and hold equal to the project's constraints (``sdc_handoff: pass``
eight times). The scan map traced all 76 chains from the spared netlists
and lists the spare flip-flops on no chain::

    scan_map: 62778 flip-flops on 76 chains, each once
    scan_map: 1620 spare flip-flops on no chain: 708 in the top and 228 in each lane
    scan_map: pass, 76 chains traced

``doc/scan_map.tsv`` was written anew from it (``make scan-map-doc``): its
76 chain rows are those of release 1.2 with the level added, and 1,620
rows of chain ``spare`` follow.

The spare map of each level was written after the spare check passed on
the level's final DEF::

    check_spares: PASS lane, 2850 spares in 114 clusters as planned, tied, free and legally placed
    check_spares: PASS top, 8850 spares in 354 clusters as planned, tied, free and legally placed

``spares/spf_lane_spare_map.tsv`` holds 2,850 rows in the lane's own
coordinates and ``spares/spf_top_spare_map.tsv`` 8,850.

BIST
----

On the routed spared top with the routed spared lanes, at 0.740 ns, with
the patched bench::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 86 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 2142 s of runs

``doc/bist_map.tsv`` matched the map traced from the patched design and
the routed netlists. Timing of each power group in the bist mode::

    bist_timing: SS setup: worst 33.4 ps, staging collars
    bist_timing: SS hold: worst 61.5 ps, lanes_0_1 collars
    bist_timing: FF setup: worst 314.3 ps, staging collars
    bist_timing: FF hold: worst 18.6 ps, lanes_0_1 collars

Against run record handoff-03 the staging collars' setup at SS went from
33.6 to 33.4 ps; the rest is unchanged.
