Hand-off 07: the views of release 1.6
=====================================

``make handoff`` ran on the build of the sign-off runs of release 1.6
(runs lane-spares-07 and top-eco2-13), from the checkout of commit 89610dc
with the documents of this release uncommitted, from 11:33:03 to
12:59:18 (86.3 minutes), and exited 0. It ran beside the CI rehearsal (run record ci-07)
and the drop check of three earlier tops. Its layouts are those of release
1.5 byte for byte, so its GDS, LEF, netlists, SPEF and Liberty views are
those of hand-off 06; what changes is the capture mode's constraints.

Constraints
-----------

The stand-alone SDC of each level and mode read back to setup and hold
equal to the project's constraints (``sdc_handoff: pass`` eight times). The
capture SDC of each level holds ``test_mode`` alone and gives ``scan_en``
its input delays (4,000 ps max and 0 min at the top, against the clock pin
of a register at the mean arrival)::

    set_case_analysis 1 [get_ports {test_mode}]

The port budget tables now have a capture column and give the value of a
port that a mode holds. At the top ``scan_en`` reads "held at 0" in func
and bist, "held at 1" in shift and 4000 in capture, and ``test_mode``
"held at 0", "held at 1" and "held at 1". The top's timing summary lists the
capture mode's paths from ``scan_en`` from flat timing: setup +4,088.0 ps
at SS, hold +61.2 ps at FF, 64,327 endpoints.

Views and maps
--------------

Each top view was compared port by port with the routed ECO 2 top, with the
figures of hand-off 06 to the last digit::

    views_compare: pass SS, 2005 figures of 1002 ports agree, 1 pessimistic
    views_compare: pass TT, 2006 figures of 1002 ports agree, 0 pessimistic
    views_compare: pass FF, 2005 figures of 1002 ports agree, 1 pessimistic

The port listed is ``m_axis_tready``'s hold (review row C10). The views
hold setup and hold arcs at ``scan_en``, which agree with the routed top
(within 0.35 ps against 7.4 to 14.9 ps allowed).

The scan map traced all 76 chains and matches ``doc/scan_map.tsv``
(62,778 flip-flops, 1,620 spare flip-flops on no chain). BIST ran on the
routed netlists clean and with a stuck bit in each of the 61 memories::

    bist_gates: bist run: BENCH PASS, 2 status beats, bist_fail 0 0, 189 s
    bist_gates: bist run clean, 61 of 61 memories flag their own bit and no other, 4863 s of runs

The BIST timing of each power group and the spare check of both levels gave
the figures of hand-off 05 (setup 33.4 ps at SS and hold 18.6 ps at FF at the
worst group), and the list of masks again names the 11 of 20 that ECO 2
changed::

    mask_list: 11 of 20 routing and cut masks change: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

Not run
-------

The hand-off does not sign off: the views come from runs lane-spares-07
and top-eco2-13, whose verdicts are in run record scan-01.
