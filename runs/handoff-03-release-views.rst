Hand-off 03: the views of release 1.2, the ECO top
==================================================

``make handoff`` ran on the build of runs lane-22, top-45 and eco1-13
(commit 57cef8f's build folder), from the checkout of commit 3a6e6e0, whose
change to the hand-off since 57cef8f is the timing summary. Its three parts
ran one after the other as the build's runs allowed: ``make handoff-views``
from 06:50 to 07:01 (beside the ECO top's sign-off run), ``make
handoff-bist`` from 07:02 to 07:33, and ``make handoff-maps`` from 07:42 to
07:50, after ``make eco1-checks`` had written the ECO top's flat
timing and drop stand-in. Each part exited 0. The top that it hands over is the ECO top: its GDS, LEF,
netlist, SPEF, Liberty, port budgets, stand-alone SDC, scan map, BIST runs
and summaries are those of run eco1-13, from the ``HANDOFF_TOP_*``
variables of the Makefile. CI ran beside it (run record ci-02).

Views
-----

Each top view was written by the router in a session of its own corner and
compared port by port with the routed ECO top in the static timer::

    views_compare: pass SS, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: pass TT, 2006 figures of 1002 ports agree, 0 pessimistic
    views_compare: pass FF, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: SS disagrees, view pessimistic: m_axis_tready hold: view 239.04 ps, routed 233.76 ps, difference +5.28 ps against 2.34 ps
    views_compare: FF disagrees, view pessimistic: m_axis_tready hold: view 148.69 ps, routed 146.20 ps, difference +2.49 ps against 1.46 ps

The port listed is the one of releases 1.0 and 1.1 (review row C10), by the
same amount. The mean clock arrival at the top's port registers from the
bare ``clk`` pin is 328.6, 247.9 and 202.3 ps at SS, TT and FF, as in
release 1.1. The LEF, pins and bump pins are those of release 1.1.

Constraints and maps
--------------------

The stand-alone SDC of each level and mode, capture included, read back to
setup and hold equal to the project's constraints (``sdc_handoff: pass``
eight times). The scan map traced all 76 chains from the routed lane and
ECO top netlists, and ``doc/scan_map.tsv`` matches it: the ECO added no
flip-flop and changed no chain. The timing summary of the top names the
sign-off run spf_top_eco1 and the flat timing of the ECO checks.

BIST
----

On the routed ECO top with the routed lanes, at 0.740 ns, with the patched
bench::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 165 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 2966 s of runs

``doc/bist_map.tsv`` matched the map traced from the patched design and
the routed netlists.

Timing of each power group in the bist mode::

    bist_timing: SS setup: worst 33.6 ps, staging collars
    bist_timing: SS hold: worst 61.5 ps, lanes_0_1 collars
    bist_timing: FF setup: worst 314.3 ps, staging collars
    bist_timing: FF hold: worst 18.6 ps, lanes_0_1 collars

The same as in release 1.1: the ECO touches no BIST path.
