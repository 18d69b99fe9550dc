CI 01: rehearsal with nine jobs a layout check
===============================================

``.ci/run`` ran on commit b30c32d from a fresh clone, with an empty build
folder, an empty HOME and nothing else in the environment but ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``, alone on the machine (15 cores, 47 GB). It
started at 22:47:33 and passed at 23:12:06, in 1,475 s (24.6 minutes), with
at most 26.2 GB in use.

What CI runs
------------

``make ci`` runs, four targets at a time: the sign-off command's lock,
design, bench, coverage and mutant checks of the top and the mutant check of
the lane, the four-state reset check, the early constraint check of each
placed level, the floorplan and scan check, both levels through synthesis,
placement, clock tree, routing, the ECO and GDS, the sign-off command's
placement, macros, grid, routing, slack, constrained and sdc checks on each
routed level, and the equivalence proof of each routed netlist. It fails on
negative slack, a router violation, an unrouted net, an unconstrained
endpoint or a constraint that matches nothing, unless ``signoff/pending``
lists it.

Timeline
--------

Times are the dates of each step's last file in the build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Done at
   * - lane routed, GDS written
     - 22:49:49
   * - lane views written
     - 22:50:01
   * - top synthesized
     - 22:53:45
   * - equivalence of the routed lane
     - 22:53:41
   * - mutant check of the lane (659 s)
     - 22:58:34
   * - top routed with the ECO, GDS written
     - 23:00:27
   * - equivalence of the routed top
     - 23:00:35
   * - function checks of the top (mutants 822 s)
     - 23:01:17
   * - layout checks of the lane (943 s)
     - 23:05:49
   * - layout checks of the top (696 s)
     - 23:12:06

The path that sets the time runs through the lane, the top's synthesis and
layout (22:47 to 23:00) and the top's layout checks (23:00 to 23:12). In
those checks the slack of three modes at three corners took 213 s and the
constraint audit of each mode at the slow corner (checks constrained and
sdc) ran to 696 s.

The change
----------

Up to commit b30c32d each layout check ran four jobs: its nine timing runs
went in three waves and the audit of the third mode waited for a free job.
In the rehearsal of tag v1.0 that wait was about ten minutes at the end of
the top's layout check; that rehearsal ran beside the hand-off and took
2,164 s. With nine jobs a check starts all nine timing runs and then all
three audits at once. The two rehearsals did not share the machine alike,
so the 689 s between them is not all the job count's; the rehearsal at four
jobs alone was not run.

Not run in CI
-------------

The whole sign-off (DRC, LVS, drop, power, gate-level simulation, clocks
and the rest) runs in ``make signoff``, not in CI. In the clone the
command's lock check found no lock to compare the limits with, and reported
itself not applicable; it passed in the clean builds.
