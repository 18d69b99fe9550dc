Hand-off 05: the views of release 1.4, the spared lane and the ECO 2 top
=======================================================================

``make handoff`` ran on the development build of runs lane-spares-03 and
top-eco2-02, from the checkout of commit eef8f3e, from 16:42:17 to 17:21:59
(39.7 minutes), and exited 0. Its layouts are those that the clean build of
the release (runs lane-spares-05 and top-eco2-03) rebuilt byte for byte. It
ran beside the first half of that clean build, under a watchdog outside the
project that would have paused it above 40 GB in use; it never did. The
levels that it hands over are the spared lane and the ECO 2 top: their GDS,
LEF, netlist, SPEF, Liberty, port budgets, stand-alone SDC, scan map, spare
maps, the list of masks that ECO 2 changed, BIST runs and summaries, from
the ``HANDOFF_LANE_*`` and ``HANDOFF_TOP_*`` variables of the Makefile.

Views
-----

Each top view was written by the router in a session of its own corner and
compared port by port with the routed ECO 2 top in the static timer::

    views_compare: pass SS, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: pass TT, 2006 figures of 1002 ports agree, 0 pessimistic
    views_compare: pass FF, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: SS disagrees, view pessimistic: m_axis_tready hold: view 239.07 ps, routed 233.78 ps, difference +5.28 ps against 2.34 ps
    views_compare: FF disagrees, view pessimistic: m_axis_tready hold: view 148.71 ps, routed 146.21 ps, difference +2.50 ps against 1.46 ps

The port listed is the one of the earlier releases (review row C10), by the
same amount. The header-bit inputs' setup in the SS view agrees with the
routed top within the allowance (``s_axis_tdata`` setup, 488 ports, worst
+0.21 ps against 0.94 ps), so the views carry ECO 2's setup miss to a chip
that times the block from them. The lane's views are those of release 1.3.

Constraints and maps
--------------------

The stand-alone SDC of each level and mode read back to setup and hold equal
to the project's constraints (``sdc_handoff: pass`` eight times). The scan
map traced all 76 chains from the routed netlists, and ``doc/scan_map.tsv``
matches it unchanged::

    scan_map: 62778 flip-flops on 76 chains, each once
    scan_map: 1620 spare flip-flops on no chain: 708 in the top and 228 in each lane
    scan_map: doc/scan_map.tsv matches the routed layout

The spare map of each level was written after the spare check passed on
the level's final DEF, the top's with ECO 2's table of used spares::

    check_spares: PASS lane, 2850 spares in 114 clusters as planned, tied, free and legally placed
    check_spares: PASS top, 8850 spares in 354 clusters as planned, 14 used as the table gives, the others tied and free, all legally placed

``spares/spf_top_spare_map.tsv`` marks the 14 used spares with the net that
each drives, and ``spares/spf_top_spare_remaining.tsv`` counts the remaining
spares of each cluster by kind.

Masks
-----

``masks/spf_top_masks.tsv`` compares the ECO 2 top's final DEF with the
spared top's::

    mask_list: 7 of 20 routing and cut masks change: M1 V1 M2 V2 M3 V3 M4

No cell was added, removed, moved or resized, so every base layer is that
of release 1.3.

BIST
----

On the routed ECO 2 top with the routed spared lanes, at 0.740 ns, with the
ECO 2 bench::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 67 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 1820 s of runs

``doc/bist_map.tsv`` matched the map traced from the patched design and
the routed netlists. Timing of each power group in the bist mode::

    bist_timing: SS setup: worst 33.4 ps, staging collars
    bist_timing: SS hold: worst 61.5 ps, lanes_0_1 collars
    bist_timing: FF setup: worst 314.3 ps, staging collars
    bist_timing: FF hold: worst 18.6 ps, lanes_0_1 collars

These equal run record handoff-04's. ECO 2 touches no BIST path.
