Flat run 01: first flat timing and target check
===============================================

``scripts/flat_timing.tcl`` read the final netlists and extracted
parasitics of the lane's whole sign-off (run lane-13) and of the top's
(run top-14), linked the top with the lane netlist in all four places,
annotated each placement with ``read_spef -path u_laneN`` and timed the top
constraints with propagated clocks. Only the ``func`` mode was run, at SS and
FF. ``bist`` and ``shift`` were not run.

::

    flat_timing: func SS setup WNS -312.4 ps TNS -2386.4 ps, hold WNS -3.4 ps
    flat_timing: func FF setup WNS -133.6 ps TNS -133.6 ps, hold WNS -6.9 ps

The worst setup path at both corners is the ``rst_n`` to ``s_axis_tready``
port path, which also fails the top's own sign-off (-244 ps at SS). The next
ones start at ``m_axis_tready`` and end at the output queue count. The worst
hold paths at FF run from the swap bus register to the staging collars'
read registers (-6.9 and -6.8 ps). No path inside or into a lane is among the
worst, but a flat run is not passed until these are closed.

``scripts/check_targets.py`` on the same two runs::

    check_targets: pass ir VDD: lane 0.197% + top 1.895% = 2.092%, limit 3.0%
    check_targets: pass ir VSS: lane 0.203% + top 2.139% = 2.342%, limit 3.0%
    check_targets: pass slvt lane: 10 of 38196 cells, 0.0%, limit 25.0%
    check_targets: FAIL slvt top: 19516 of 65506 cells, 29.8%, limit 25.0%

Synthesis holds SLVT to 25% of the top's cells (6.4% synthesized), but the
clock tree and the setup and hold repair of the top add their buffers in
SLVT, so the routed top exceeds the limit. The flow's repair must be held to
the same share, or the top swapped back to RVT where slack allows.
