Scan 01: the scan enable timed from its port
============================================

The fault
---------

Every sign-off mode of both levels held ``scan_en`` by case analysis: 0 in
``func``, ``bist`` and ``capture``, 1 in ``shift``. A static timer starts no
path at a pin that case analysis holds, so the input delay of ``scan_en``
timed nothing, and no sign-off mode and no mode of the flat timing timed the
scan enable tree from the port to the scan flip-flops and clock gates, for
setup or for hold. The documents gave ``scan_en`` and ``test_mode`` a budget
in ``shift``, and run record lane-12 said that the shift mode timed the
lane's new tree; no run had. The only bound on the tree was the lane flow's
own 13-cycle multicycle, which sign-off does not read (review row C17).

The change
----------

``constraints/spf_lane_capture.sdc`` and ``constraints/spf_top_capture.sdc``
no longer set ``scan_en`` to 0. They read each level's shift constraints
(10 ns clock, ``test_mode`` at 1, the test port budgets) and leave
``scan_en`` free, so the ``capture`` mode times it from its port to the scan
enable of every scan flip-flop and the test enable of every clock gate, for
setup and for hold, with 40% of the shift period outside at the top and
50% at the lane, and times every scan flip-flop on both of its inputs.
``test_mode`` stays held: it is static in every use, so no mode times it,
and its input delay, which the port limits ask of every test port, times
nothing. Only comments changed in ``constraints/spf_lane.sdc`` and
``constraints/spf_top.sdc``; the layouts were rebuilt with them and are
byte for byte those of release 1.5 (below).

Flat timing (``scripts/flat_timing.tcl``) takes a list of ports from which a
mode must time paths, and ``make flat-timing`` gives ``capture`` the port
``scan_en``: the mode fails if no setup or no hold path starts there, and
writes the worst slack from the port and the number of endpoints that it
reaches.

Before and after
----------------

Both were run on the layouts of release 1.5, rebuilt from an empty build
folder (``make final-lane views-lane final-top eco1 spares eco2``, 16.5
minutes, the 19 files of ``make check-releases`` and ECO 2's netlist, DEF
and SPEF equal to release 1.5's).

The sign-off command's slack check (``--only slack``, four jobs) of the
spared lane ran once with the capture constraints of commit 167de0e
(``scan_en`` held at 0) and once with the new ones, and of the ECO 2 top
with the new ones. The timing table of each mode and corner
(``timing/capture/CORNER/sta.tsv``) lists a slack for each endpoint and its
start point. Rows that start at ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Level, constraints
     - Endpoints from ``scan_en``
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - spared lane, commit 167de0e
     - 0 (the table holds ``set_case_analysis 0 ports:scan_en``)
     - none timed
     - none timed
   * - spared lane, new
     - 13,396
     - +4,083.0 (``edge_in[242]`` SE)
     - +12.7 (``high_bound[6]`` of query 10, column 2, SE)
   * - ECO 2 top, new
     - 10,747 (10,743 top pins and the four lane pins)
     - +4,089.4 (pin ``u_lane2/scan_en``, the lane view's setup arc)
     - +54.6 (``u_collector.counter[2218]`` SE)

At TT the lane gave +4,362.3 / +21.7 ps and the top +4,681.5 / +80.2 ps.
The slack check passed in all three runs, with the same worst figures of
every mode as release 1.5 (lane +26.6 ps setup at SS, +7.3 ps hold at FF;
top +21.3 / +8.2 ps): no path from ``scan_en`` is the worst of its mode.

Flat timing of the capture mode over the top and four lanes, on the
parasitics of those runs, failed with the capture constraints of commit
167de0e and passed with the new ones::

    flat_timing: FAIL no max path from scan_en in capture
    flat_timing: FAIL no min path from scan_en in capture
    flat_timing: capture SS setup WNS 1877.3 ps TNS 0.0 ps, hold WNS 20.6 ps
    flat_timing: FAIL capture SS

    flat_timing: capture SS from scan_en setup slack 4088.0 ps over 64327 endpoints
    flat_timing: capture SS from scan_en hold slack 125.9 ps over 64327 endpoints
    flat_timing: capture FF from scan_en setup slack 4997.0 ps over 64327 endpoints
    flat_timing: capture FF from scan_en hold slack 61.2 ps over 64327 endpoints

The 64,327 endpoints are the top's 10,743 and the four lanes' 13,396 each.
The worst flat hold from ``scan_en`` is the top's own
``u_collector.counter[2218]``, and the worst flat setup ``edge_in[242]`` in
lane 2.

No path from ``scan_en`` misses, so no ECO or new layout was needed.

Sign-off
--------

Both levels were signed off again, whole and with ``--record``, one after
the other at twelve jobs, on commit ae5f721 in the project's checkout:

* Run lane-spares-07, ``spf_lane_spares``, from 09:21 to 09:56 (34.7
  minutes): SIGNOFF PASS, 29 checks passed, the lock check among them.
  Setup +26.6 ps at SS, hold +7.3 ps at FF; capture +3,267.6 ps / +7.3 ps.
* Run top-eco2-13, ``spf_top_eco2``, from 09:56 to 11:13 (77.0 minutes):
  SIGNOFF OPEN, 29 checks passed, the lock check among them, with the
  static drop alone open on its ``tool:`` row, at the figures of every top
  (4.165% on VDD at u_lane3, 3.9683% on VSS at u_lane2). Setup +21.3 ps at
  SS, hold +8.2 ps at FF; capture +1,877.3 ps / +8.2 ps. Control mutant 92,
  the lost carry, survives as before (19 of 20 caught).

The figures from ``scan_en`` in their capture mode equal those of the slack
runs above at every corner. What the two runs wrote to ``runs/signoff.csv``
differs from release 1.5's rows only in what the capture mode times::

    spf_lane_spares  exceptions        6 -> 5
    spf_lane_spares  timed_endpoints   111063 -> 124459   (+13,396)
    spf_top_eco2     exceptions        8 -> 7
    spf_top_eco2     timed_endpoints   116475 -> 127222   (+10,747)

The exception that left each level is the capture mode's case analysis of
``scan_en``, and the endpoints that joined are the pins that ``scan_en``
reaches.

``make eco2-checks`` then ran on these runs. Flat timing passed in every
mode and corner, at release 1.5's figures (setup +19.1 ps at SS, hold
+8.2 ps at FF), with the capture mode's figures from ``scan_en`` above.
The other checks gave release 1.5's results: the port registers within
27.7, 20.5 and 19.1 ps of their mean at SS, TT and FF, the SLVT share 1.6%
at the top, the drop stand-in 1.49%, the floorplan and scan checks, the
four-state reset check, the scan shift of all 76 chains, the scan capture
(64 captures, 62,678 flip-flops, 0 mismatches, all 1,549 clock gates opened
and closed), the spare check with the used spares, the equivalence of the
routed netlist with the patched RTL (EQUIVALENT) and the layers that ECO 2
changed (104 nets on M1 to M6, no cell added, removed, moved or resized).
The shared drop budget fails on the sign-off figure, as at every release
(4.787% on VDD and 4.485% on VSS against 3.0%), and the target exited 2 on
that check alone.

The machine was new to the project for this work, and its runs take about
twice as long as those of release 1.5 (the databases' rebuild 16.5 minutes
against 8.7, the lane's sign-off 34.7 against 18.9 and the top's 77.0
against 35.7 minutes).

Drop rows tried again
---------------------

After these runs the sign-off command's drop check ran alone (``--only ir``)
on the spared top, the frozen top and the ECO top. The spared top gave
release 1.5's figures, 4.165% on VDD and 3.9683% on VSS, at u_lane3 and
u_lane2. The frozen and ECO tops passed at 1.1373% and 1.1179% (1.1181%),
worst at a clock buffer and a staging memory, with 117 mW in all against
522 mW: the command counts each lane with the power of the lane's own whole
run under ``build/signoff``, the unspared lane's had not run on this
machine, and it counted the lanes with none. A run of the lane's power
check alone (``--only power``, 101.26 mW) and a second try of both tops
gave the same 117 mW. That pass is no result, and the rows stay open.
