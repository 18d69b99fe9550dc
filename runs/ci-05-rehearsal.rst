CI 05: rehearsal of release 1.4, with the ECO 2 top
===================================================

``.ci/run`` ran on commit eef8f3e from a fresh clone, alone on the machine,
with an empty build folder, an empty HOME and nothing else in the
environment but ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, right after the
clean build of the release ended. It started at 17:55:13 and passed at
18:26:14, in 1,861 s (31.0 minutes), with at most 30.2 GB in use on the
machine.

What CI runs
------------

As in run record ci-03, with the chain that is handed over now ending in
the ECO 2 top: functional ECO 2 is built on the spared top in metal only,
its patched bench runs on the patched RTL (``check-eco2-function``, in
place of ECO 1's), the ECO 2 top gets the sign-off command's placement,
macros, grid, routing, slack, constrained, sdc, equivalence and frozen
checks (``layout-check-eco2``, in place of the spared top's), and the spare
check runs on it with its used spares (``check-spares-eco2-built``). The
slack check of the ECO 2 top is open on the listed setup miss, so its run
ends ``SIGNOFF PARTIAL`` with ``open: slack``, which passes.

Timeline
--------

From the dates of the clone's files:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - ECO 2 bench on the patched RTL
     - 17:58:08
   * - spared lane written; the lane's early check
     - 17:59:50, 17:59:52
   * - equivalence proof of the spared lane's netlist
     - 18:00:01
   * - the top's early check, the lane's mutant check
     - 18:03:49, 18:04:52
   * - equivalence proof of the frozen top's routed netlist
     - 18:06:54
   * - the top's function checks (mutants last)
     - 18:07:55
   * - spared top written, then the ECO 2 top
     - 18:08:33, 18:09:38
   * - the spared lane's layout check
     - 18:24:03
   * - the ECO 2 top's layout check (its capture mode's constraint audit last)
     - 18:26:12

The ECO 2 stages after the spared top took 65 s of the chain. CI took 31.0
minutes against 38.9 in run record ci-03. Why it took 7.9 minutes less was
not traced: the build folder of ci-03 was removed before its dates were
read, and the steps of the two runs were not timed alike.

Results
-------

Every target passed. The lines that decide::

    SIGNOFF PARTIAL spf_top_eco2 (not signed off): 8 passed; open: slack; not run: ...
    SIGNOFF PARTIAL spf_lane_spares (not signed off): 8 passed; not run: ...
    check_spares: PASS top, 8850 spares in 354 clusters as planned, 14 used as the table gives, the others tied and free, all legally placed

The equivalence proofs of the spared lane and of the frozen top proved
their netlists equal to the RTL. The lock check found nothing to compare in
the clone, as in the earlier rehearsals.
