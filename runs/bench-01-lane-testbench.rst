Bench run 01: a lane-level testbench for three surviving lane mutants
=====================================================================

The mutant checks of runs lane-16 and lane-17 left three lane mutants alive
(the record of runs lane-17 and top-31 lists them). None of them can be
reached through the top: every swap loads the bounds of queries 0 to 63 in
ascending order after the lanes have drained, and the top never restarts or
briefly resets a lane whose BIST is draining. ``tb/spf_lane_tb.sv`` drives
the lane's own ports from the specification (Query-set swap, BIST, and the
interface's Reset) and checks the match vector against the column-result
formula for every tuple. It runs as an extra bench of the lane's sign-off
configuration, so the lane's coverage and mutant checks use it; the
gate-level runs and a release do not.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it drives and checks
     - Mutant it answers
   * - ``bound_order``
     - edge rows in all six columns, then the bounds of all 64 queries
       loaded in descending order, in a random order, and single queries
       loaded again (query 8 after query 9 among them); both bounds of every
       query and column are probed after each phase
     - lane 23, loading query 8 also loads query 9
   * - ``bound_timing``
     - a tuple every cycle while bounds are loaded on some cycles; each tuple
       is checked against the bounds in force at its comparison edge, so the
       tuple one cycle before a load must still see the old bound
     - lane 2, one query's bounds clocked on the falling edge
   * - ``bist_reset``
     - a whole lane BIST (2,566 edges from ``bist_start`` to ``bist_done``),
       then runs with ``rst_n`` low for one edge at each of the last 12
       edges before ``bist_done``; ``bist_done`` must stay low for 20 edges
     - lane 94, the drain register not cleared by reset

Seen to fail
------------

Each mutant was written by hand into a scratch copy of the RTL, and the
bench was built on the copy in Verilator (10 to 13 minutes a build) and run
with ``+period_ns=0.74``:

* query 9 of column 1 loaded also by query 8 (``(query | 1) == 9``)::

      [cycle 100] MISMATCH tuple c2765ff80fc273b007fb004a555744: match_vector a7eef5fd3bc7fcfe, expected a7eef5fd3bc7fefe, queries 9 differ
      BENCH FAIL

* the clock gate of query 11 in column 0 fed with the inverted clock::

      [cycle 135] MISMATCH tuple 00163c21e455e1b95e3c555cbc219e: match_vector 0000000000000000, expected 0000000000000800, queries 11 differ
      BENCH FAIL

* the drain register's clear condition set to 0::

      [cycle 20793] MISMATCH bist_done rose after one edge of reset 2560 cycles after bist_start
      BENCH FAIL

Each run fails only on its own mutant, and all three pass on the RTL (0.34,
0.13 and 1.32 s) and for seeds 2 to 5, 17 and 123.

Weaknesses
----------

* Every range in both bound runs contains the offsets 1,600 to 2,399, so
  that one tuple checks one column of all 64 queries at once. Equality
  predicates, narrow ranges and empty ranges are left to the top-level
  bench.
* Rows and bounds are never loaded in the same cycle, as the swap loads
  rows 0 to 63, and BIST fail detection, scan and ``test_mode`` are not
  driven here.
* The one-edge reset points follow the measured BIST length, so they move
  with the controller; the run fails if the length leaves 2,560 to 2,567
  edges.

Run lane-18: whole lane sign-off with the lane bench
----------------------------------------------------

With the bench listed in ``signoff/spf_lane.toml``, the lane's whole
sign-off ran again on the unchanged layout::

    PASS  mutants      2 of 2 items passed, 873 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS spf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant check now catches 30 of 30 and 20 of 20 (three others proved
equivalent, one set aside by rule). As the notes say, a release counts only
the top-level bench, which catches 93.3% and 95%; both are above their bars.
Coverage stays at 100% of lines and branches by the top-level bench alone.
``make sim-lane`` builds the bench and runs its three runs.
