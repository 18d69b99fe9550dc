Project checks seen to fail
===========================

Every check that the project writes itself was run once on a bad input, to
show that it can fail. Each entry gives the input, the command and the lines
that it printed.

Floorplan and scan targets
--------------------------

The placed lane of run lane-04 (``3_place.odb.def``) was copied with the
column 0 accept memory turned from MY to R180 (``FN`` to ``S`` in the DEF),
and ``scripts/check_floorplan.tcl`` was run on the copy with the lane's flow
settings and scan map. It exited 1::

    check_floorplan: FAIL macro_orientation (12 of 12 memories, 1 not R0 or MY)
    check_floorplan: lane 7 passed, 1 failed

On the unchanged DEF the same command passed all eight checks, with the lane
at 68.3% utilization after placement and 16 chains of at most 814 flops.

Four-state reset check
----------------------

``tb/spf_xcheck_tb.sv`` runs reset, a few beats and a readback in the
four-state simulator and fails when a control output is X or Z from the first
edge after reset. On the RTL of commit 4d91ee8 it failed at the first edge
after reset, because ``m_axis_tlast`` was loaded from the tlast pipeline,
which is not reset, while no beat was valid. A scratch copy of the collector
with the ``m_axis_tvalid`` reset removed also failed, on the watchdog. With
the collector fix of commit 7a6cee2 it passes::

    [edge 16] reset released
    [edge 75] 5 beats accepted, 5 delivered
    BENCH PASS

Shared IR drop and SLVT share
-----------------------------

``scripts/check_targets.py`` was run with the lane's sign-off output of run
lane-08 as the lane and a copy of it as the top, in which the VDD drop was
set to 2.5% and every RVT cell of the netlist renamed to SLVT. It exited 1::

    check_targets: FAIL ir VDD: lane 1.054% + top 2.500% = 3.554%, limit 3.0%
    check_targets: FAIL slvt top: 36454 of 39776 cells, 91.6%, limit 25.0%
    check_targets: 2 passed, 2 failed

With the unchanged lane output in both places it passed all four checks.

Scan shift through every chain
------------------------------

``tb/spf_scan_tb.sv`` shifts random bits through all 76 chains of the top
netlist with the lane netlist in its four places, and
``scripts/check_scan.py`` compares each chain's measured length and
inversion parity with the scan maps. The first run used the placed top of
run top-09 and the routed lane of run lane-07: all 76 chains shifted as
mapped (top chains of 798 or 799 flops, lane chains of 813 or 814). A copy of
the lane netlist with one scan input of a flop tied to 0 broke chain 1 of
every lane, and the check exited 1::

    SCAN chain 13 broken
    check_scan: FAIL chain 13: broken in simulation, map says 813 flops
    check_scan: 72 of 76 chains shift as mapped, longest 814 flops, 5 failures

On the routed netlists of runs lane-10 and top-14 (``make scan-shift``) all
76 chains shifted as mapped::

    check_scan: 76 of 76 chains shift as mapped, longest 814 flops, 0 failures

Drop stand-in
-------------

``make drop-check`` (``scripts/lane_pin_drop.tcl`` with the powers that
``scripts/drop_powers.py`` reads from both levels' sign-off reports) was run on
the final DEF of run top-25, whose M6 straps stand at twice the M7 pitch. It
exited 1::

    lane_pin_drop: VDD worst drop 20.70 mV, 2.96%
    lane_pin_drop: VSS worst drop 23.80 mV, 3.40%
    lane_pin_drop: FAIL worst drop 3.40%, limit 2.2%

On the layout of run top-29 the same command passed (1.96%).
``scripts/drop_powers.py`` with a sign-off folder that has no report exited 1
with ``drop_powers: FAIL [Errno 2] No such file or directory``.

Port register window
--------------------

``scripts/check_targets.py`` holds the top's port registers to 30 ps from
their mean clock arrival at SS, TT and FF, read from the items of the
sign-off clocks check. It was run on a copy of the report of run top-44
with the SS item changed from 0.027677 to 0.030677 ns, and on a copy with
the FF item removed. Both exited 1::

    check_targets: FAIL port window SS: 30.7 ps from the mean of 374.0 ps, limit 30 ps
    check_targets: FAIL port window: /tmp/bad2: no port skew at FF

On the report itself it passed (27.7, 20.5 and 19.2 ps).

Scan capture
------------

``make scan-capture`` compares each flip-flop after one capture edge on the
routed netlists with the synthesized netlists. On the layouts of release
1.1 it failed with one expected bit flipped (``CAPTURE_EXPECT_PLUSARGS``
``+flip_expected=12345``)::

    scan_capture: MISMATCH chain 13 position 802 u_lane0/edge_in[19]$_DFF_P_: routed 1, expected 0, loaded 0, gate none
    scan_capture: FAIL 62778 flops compared, 1 mismatches, 0 unknown, 40872 held by closed clock gates

It also failed with each flip-flop loaded with its neighbour's value in the
expectation (27,866 mismatches), with one AND2 of a copy of the routed top
changed to OR2 (5 mismatches), and with an X put into the expectation file
(reported as unknown). Unchanged, it passed with 0 mismatches.

Functional ECO
--------------

``flow/eco1/eco.tcl`` stops when any cell of the frozen top has moved. In
run eco1-09, where the repair ran with the frozen cells unlocked, it
stopped with ``eco: 8 cells of the frozen top moved``. The patched bench's
``status_clear`` test, run on the frozen RTL, failed at the first status
read after a clearing read::

    word 2 expected 0021004101040000 seen 0042009a01040000
    [edge 1301] MISMATCH m_axis beat differs from the model
    BENCH FAIL

Release 1.3
-----------

``make check-releases`` compares 13 files of the lane, frozen top and ECO top
with the SHA-256 sums that releases 1.1 and 1.2 signed off. With the first
digit of the lane's final DEF changed in a copy of the sums
(``RELEASE_SUMS=...``) it failed::

    check_releases: build/lane/flow/results/asap7/spf_lane/base/6_final.def: FAILED
    check_releases: FAIL a file differs from its release or is missing

``make check-spares`` failed on six broken copies of the spared lane (a
spare off its site grid, an output on a functional net, an input off its
tie net, a resized spare, a cluster removed, a tie wire on M4), see run
record spares-02. The shared drop budget's pin-shape term failed on a DEF
without the top's arrays over one lane and on a missing current file, see
run record ir-03. ``make scan-capture`` with 64 captures failed with one
expected bit flipped after a capture that opened its gate, with too few
captures (768 gates never opened), with an enable tied low, with an extra
flip-flop and with a capture edge missing from a log, see run record
capture-02.

The scripts of the ECO 2 stage failed on their bad inputs as run record
eco2-03 lists: ``scripts/eco_spares.py`` on a patch without one moved pin
and on a patch that lists too few sinks, ``scripts/def_splice.py`` on a
routed DEF without one changed net, ``scripts/eco_drc.py`` on the first route round's three
violations, ``scripts/handoff/mask_list.py`` on a comparison with a moved
cell and on one without its component lines, and
``scripts/block_picture.py --mark-listed`` on a table naming a cell that the
layout lacks. The word comparison of ``scripts/eco_spares.py`` passed one bad
patch, a swap of two inputs whose effect the random words hardly ever reach;
the equivalence proofs are the check there. ``make check-spares-eco2``
failed on six broken copies of the ECO 2 top, see run record eco2-02.
``make check-releases`` now holds 19 files, the 13 of releases 1.1 and 1.2
and six of the spared lane and top of release 1.3.

Release 1.5
-----------

``scripts/def_splice.py`` no longer fails on a scratch violation that names
a changed net: it reports it, and the rule check of the spliced layout
decides (run record eco2-05). It still fails on a changed net with two or
more pins and no wiring.

``scripts/eco_spares.py`` with spare flip-flops failed on a patch whose
count register's input left out the accept and edge decodes (three sinks,
``rejected_commands[0]``, ``[1]`` and the register's D, differed from the
synthesis), on a patch naming a register that the synthesis had under
another name (``is not a register of the new netlist``), and on an RTL with
a fourth header register that no spare stood for (``has neither a cell in
the layout nor a spare flip-flop``).

``make check-spares-eco2`` with used flip-flops failed on two broken copies
of the ECO 2 top's final DEF: with ``spare_c99_flop_1``'s scan enable taken
off its tie net, and with its clock put back on the tie net::

    check_spares: top: used spares: MISS spare_c99_flop_1/SE is on no net, not its cluster's tie net
    check_spares: top: used spares: MISS spare_c99_flop_1/CLK is on tie net spare_c99_low, the table gives clknet_leaf_304_clk

The renaming step of ``make equiv-eco2`` exits 1 when a spare of its table
is missing from the netlist (seen with a table naming
``spare_c99_flop_9``).

Release 1.6
-----------

Flat timing now fails a mode in which a port that the mode must time starts
no path. ``make flat-timing FLAT_MODES=capture`` on the parasitics of the
spared lane and the ECO 2 top, with the capture constraints of commit
167de0e, which hold ``scan_en`` at 0, exited 2 at both corners (run record
scan-01)::

    flat_timing: FAIL no max path from scan_en in capture
    flat_timing: FAIL no min path from scan_en in capture
    flat_timing: FAIL capture SS

With the capture constraints that leave ``scan_en`` free, it passed with
64,327 endpoints from ``scan_en``.

The stand-alone SDC step of the hand-off (``make handoff-sdc``), which fails
when a case analysis, exception or derate of the constraints is missing from
the SDC that it writes, failed at both levels on the capture constraints
that free ``scan_en``, before it learned that a later ``unset_case_analysis``
removes the shift constraints' case::

    sdc_handoff: FAIL spf_lane capture: mode capture: set_case_analysis of /work/main/constraints/spf_lane.sdc line 39 is not in the written SDC
    sdc_handoff: FAIL spf_top capture: mode capture: set_case_analysis of /work/main/constraints/spf_top.sdc line 41 is not in the written SDC

With the removal logged, all eight modes were written and read back equal.
