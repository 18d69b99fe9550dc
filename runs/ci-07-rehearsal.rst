CI 07: rehearsal of release 1.6
===============================

``.ci/run`` ran on commit 89610dc from a fresh clone, with an empty build
folder, an empty HOME and nothing else in the environment but ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``. It started at 11:27:57 and passed at
12:32:16, in 3,859 s (64.3 minutes), with at most 30.1 GB in use on the
machine. It did not run alone: ``make handoff`` (run record handoff-07)
ran beside it from 11:33, the end of ``make eco2-checks`` until 11:33, and
the sign-off command's drop check of three earlier tops (``--only ir``)
from 11:34 to about 11:57. The machine was new to the project for release
1.6 and runs its stages more slowly than the one of release 1.5, where CI
took 33.5 minutes alone (run record ci-06); how much of the difference the
work beside it took was not measured.

The commit's build inputs are those of the sign-off runs of release 1.6
(commit ae5f721) with the hand-off scripts of commit 89610dc, which CI does
not run.

What CI runs
------------

As in run record ci-06. The layout checks of the spared lane and the ECO 2
top (``layout-check-spares-lane``, ``layout-check-eco2``) read the capture
constraints that now free ``scan_en``, so their slack, constrained and sdc
checks time it. Every sign-off run of CI ended PARTIAL, as its ``--only``
runs do, with every check that it ran passing (the lock check has no lock
to compare in a clone); the equivalence proofs ended EQUIVALENT, and the
floorplan and spare checks passed. CI's slack check of the spared lane gave
setup +26.6 ps and hold +7.3 ps, as its sign-off run.
