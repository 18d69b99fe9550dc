CI 02: rehearsal of release 1.2, with the ECO stage
===================================================

``.ci/run`` ran on commit 3a6e6e0 from a fresh clone, with an empty build
folder, an empty HOME and nothing else in the environment but ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``. It started at 06:56:41 and passed at
07:36:32, in 2,391 s (39.9 minutes), with at most 44.4 GB in use on the
machine. It did not run alone: the hand-off of the release build
(``make handoff-views`` to 07:01, ``make handoff-bist`` from 07:02 to
07:33) and the DRC check of the ECO top's sign-off run (to 07:14) ran
beside it, and a watchdog outside the project paused the hand-off's BIST
runs from 07:18:46 to 07:21:03 while more than 42 GB were in use. An
earlier start at 06:09, beside the whole sign-off runs, was stopped after
the machine ran out of memory (run record release-1.2-clean-build).

What CI runs
------------

As in run record ci-01, and in addition: the patched bench on the patched
RTL (the sign-off command's design and bench checks at ``spf_top_eco1``),
the ECO stage on the routed top (patched synthesis, changed cones, ECO
layout and final stage), and the sign-off command's placement, macros,
grid, routing, slack, constrained, sdc, equivalence and frozen checks on
the ECO top. Every layout check now times four modes, capture included.

Timeline
--------

Times are the dates of each step's last file in the build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Done at
   * - design and bench of the patched top
     - 06:59:29
   * - lane routed, GDS written
     - 07:01:12
   * - top synthesized, patched top synthesized
     - 07:05:25, 07:05:31
   * - mutant check of the lane
     - 07:12:40
   * - top routed with its timing ECO, GDS written; its equivalence proof; function checks of the top
     - 07:15:08, 07:15:17, 07:15:24
   * - functional ECO laid out, its final stage and GDS
     - 07:15:52, 07:16:24
   * - layout checks of the lane (1,944 s)
     - 07:34:02
   * - layout checks of the top (1,223 s)
     - 07:35:34
   * - layout checks of the ECO top (1,204 s)
     - 07:36:28

The ECO stage added under a minute after the top's GDS. The time is set by
the constraint audits (checks sdc and constrained) of the three layout
checks, which now audit four modes each, one single-threaded session a
mode: at the lane they ran from 07:01 to 07:34, against 943 s for the whole
lane check alone in run record ci-01.

Against the aim
---------------

CI passed, in 39.9 minutes against the 30 aimed at. How much of the ten
minutes more is the fourth mode's audits, the third layout check, or the
runs beside it was not measured: the rehearsal was not repeated alone for
lack of time. This is listed as open in the README.
