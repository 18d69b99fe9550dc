CI 06: rehearsal of release 1.5, with the ECO 2 top
===================================================

``.ci/run`` ran on commit f5057e3 from a fresh clone, alone on the machine,
with an empty build folder, an empty HOME and nothing else in the
environment but ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, right after the
clean build of the release ended. It started at 00:29:11 and passed at
01:02:40, in 2,009 s (33.5 minutes), with at most 28.8 GB in use on the
machine. The commit's build inputs are those of the clean build's commit
f8ed5de; the commits between them add records and documents.

What CI runs
------------

As in run record ci-05, with release 1.5's ECO 2: its patched bench runs on
the patched RTL (``check-eco2-function``), ECO 2 is built on the spared top
in metal only with its five spare flip-flops, the ECO 2 top gets the
sign-off command's placement, macros, grid, routing, slack, constrained,
sdc, equivalence and frozen checks (``layout-check-eco2``), and the spare
check runs on it with its used spares, flip-flops included
(``check-spares-eco2-built``). The slack check of the ECO 2 top now passes,
so nothing is open in that run.

Timeline
--------

From the dates of the clone's files:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - ECO 2 bench on the patched RTL
     - 00:32:58
   * - the lane's early check, spared lane written
     - 00:34:03, 00:34:28
   * - the top's early check, the lane's function checks
     - 00:38:29, 00:38:48
   * - the top's function checks (mutants last)
     - 00:42:03
   * - spared top written, then the ECO 2 top (mapped 00:43:14, routed 00:43:46)
     - 00:42:56, 00:44:23
   * - the spared lane's layout check
     - 01:01:00
   * - the ECO 2 top's layout check
     - 01:02:38

The ECO 2 stages after the spared top took 87 s of the chain (65 s in run
record ci-05): the mapping with its word comparison, the connection, two
route rounds and the final stage. CI took 33.5 minutes against 31.0 in run
record ci-05; where the rest of the 2.5 minutes went was not traced.

Results
-------

Every target passed. The lines that decide::

    SIGNOFF PARTIAL spf_top_eco2 (not signed off): 9 passed; not run: ...
    check_spares: PASS top, 8850 spares in 354 clusters as planned, 47 used as the table gives, the others tied and free, all legally placed

The ECO 2 top's slack check gave setup +21.3 ps and hold +8.2 ps, as in the
clean build. The equivalence proofs of the spared lane and of the frozen top
proved their netlists equal to the RTL. The lock check found nothing to
compare in the clone, as in the earlier rehearsals.
