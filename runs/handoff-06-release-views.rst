Hand-off 06: the views of release 1.5, the spared lane and the ECO 2 top
=======================================================================

``make handoff`` ran on the development build of run top-eco2-11 and the
spared lane of run lane-spares-03, from the checkout of commit f8ed5de, from
23:15:11 to 23:49:03 (33.9 minutes), and exited 0. Its layouts are those
that the clean build of the release (runs lane-spares-06 and top-eco2-12)
rebuilt byte for byte. It ran beside the first half of that clean build,
under a watchdog outside the project that would have paused it above 40 GB
in use; it never did. A first start at 22:59 stopped when the disk filled
(the earlier clean builds' clones had not been removed) and was run again
from the start. The levels that it hands over are the spared lane and the
ECO 2 top: their GDS, LEF, netlist, SPEF, Liberty, port budgets, stand-alone
SDC, scan map, spare maps, the list of masks that ECO 2 changed, BIST runs
and summaries.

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
same amount. The header-bit inputs now end at the header registers as well
as at their slot registers, and the SS view agrees with the routed top at
every ``s_axis_tdata`` port (setup, 488 ports, worst +0.398 ps against
0.60 ps allowed). The lane's views are those of release 1.3.

Constraints and maps
--------------------

The stand-alone SDC of each level and mode read back to setup and hold equal
to the project's constraints (``sdc_handoff: pass`` eight times). The scan
map traced all 76 chains from the routed netlists, and ``doc/scan_map.tsv``
matches it unchanged. ECO 2's five flip-flops are spares on no chain, and
the map counts them with the others::

    scan_map: 62778 flip-flops on 76 chains, each once
    scan_map: 1620 spare flip-flops on no chain: 708 in the top and 228 in each lane
    scan_map: doc/scan_map.tsv matches the routed layout

The spare map of each level was written after the spare check passed on the
level's final DEF, the top's with ECO 2's table of used spares.
``spares/spf_top_spare_map.tsv`` marks the 47 used spares with the net that
each drives (``spare_c99_flop_1`` drives ``eco2_clear_19_25``, for example),
and ``spares/spf_top_spare_remaining.tsv`` counts the remaining spares of
each of the 21 clusters by kind.

Masks
-----

``masks/spf_top_masks.tsv`` compares the ECO 2 top's final DEF with the
spared top's::

    mask_list: 11 of 20 routing and cut masks change: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

BIST
----

BIST ran on the routed netlists of both levels at 0.740 ns, clean and with a
stuck bit in each of the 61 memories::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 56 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 1654 s of runs

Not run
-------

The hand-off does not sign off: the views come from runs top-eco2-11 and
lane-spares-03, whose sign-off verdicts are in their records.
