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
