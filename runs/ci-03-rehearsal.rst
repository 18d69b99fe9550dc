CI 03 and 04: rehearsals of release 1.3, with the spare stages
=================================================================

``.ci/run`` ran on commit fd0a6a4 from a fresh clone, alone on the machine,
with an empty build folder, an empty HOME and nothing else in the
environment but ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``. It started at
10:51:54 and passed at 11:30:48, in 2,334 s (38.9 minutes), with at most
29.8 GB in use on the machine.

What CI runs
------------

As in run record ci-02, with the chain that is handed over in place of the
earlier levels' layout checks: the spare stage on the routed lane and on the
ECO top, the sign-off command's placement, macros, grid, routing, slack,
constrained, sdc and frozen checks on the spared lane and the spared top
(with the equivalence check at the top), the equivalence proof of the
spared lane's netlist, and ``make check-spares`` on both. The layout checks
of the lane, the frozen top and the ECO top are no longer run; their
layouts are still built, as steps of the chain, and the frozen top's
routed netlist is still proved equal to the RTL.

Timeline
--------

The clone was removed for the next rehearsal before its file dates were
read, so the times below come from the log and from the process list seen
while it ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - spared lane written, its layout check started
     - 10:57
   * - equivalence proof of the frozen top's routed netlist, then of the spared lane's
     - 10:56:58, 11:05:44
   * - spared lane's timing runs, then three constraint audits (func, bist, shift)
     - 10:57 to 11:02, 11:02 to 11:16
   * - spared top written, its layout check started
     - about 11:07
   * - spared top's timing runs, then three audits
     - 11:08 to 11:13, 11:13 to 11:22
   * - capture mode's audit, lane and top
     - 11:15 to about 11:29, 11:21 to about 11:30
   * - end
     - 11:30:48

Against the aim
---------------

CI passed, in 38.9 minutes against the 30 aimed at, on a machine with
nothing else running. Each layout check runs twelve timing sessions (four
modes at three corners) and then one single-threaded constraint audit a mode
at SS. With nine jobs a check, the capture mode's timing runs waited for a
free slot, and its audit started only when the first three had ended, 13
minutes after them in the lane and 8 at the top. The layout checks now run
with twelve jobs (``SIGNOFF_LAYOUT_JOBS``), so that the four audits start
together (run record ci-04).

Rehearsal ci-04: twelve jobs a layout check
-------------------------------------------

``.ci/run`` ran again from a fresh clone of commit 166ab8b, alone, with
``SIGNOFF_LAYOUT_JOBS`` at 12, from 11:31:17. The four audits of the lane
then started together, at 11:40:29, and the lane's layout check ended at
11:53:26. But the lane's twelve timing sessions and four audits ran while
the top's chain was being built: the top was routed at 11:45:40, the ECO top
at 11:47:03 and the spared top's spare stage at 11:47:58, about a minute
later than in run ci-03, and the spared top's final stage, which took under
two minutes alone, was still running at 11:56, 25 minutes in. With the top's
layout check still to come, CI would have ended later than in run ci-03,
so the rehearsal was stopped then, and the layout checks run with nine jobs
again.

CI is open at 38.9 minutes. It is bound by the machine's 15 cores: the two
mutant checks, the three flows of the top's chain, the two layout checks
with their timing sessions and audits, and the equivalence proofs overlap.
The lane's layout check took 32 minutes in run ci-03 with nine jobs and 18
in ci-04 with twelve, and either way the last check ends well after the
30 minutes.
