Runs lane-17 and top-31: both levels rebuilt from an empty build folder
=======================================================================

Both levels were built again with ``make final-top`` from an empty build
folder on a newly set up machine, from commit 25537db (the layout scripts,
constraints and RTL of run top-30), and then ``make signoff`` ran. The
build took about 15 minutes (lane synthesis to the top's GDS), the lane's
whole sign-off about 12 and the top's about 31.

Every figure that the sign-off runs print equals that of runs lane-16 and
top-30 (the final DEF of run top-30 was not kept, so the layouts were not
compared byte by byte), and the lane's verdict is unchanged::

    SIGNOFF PASS spf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN spf_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, SS / hold, FF
     - +25.7 ps / +7.2 ps
     - +6.7 ps / +6.6 ps
   * - port register skew, SS
     - 9.2 ps
     - 36.5 ps (limit 37)
   * - static drop, sign-off
     - 0.20%
     - 4.83% VDD, 4.97% VSS (open, tool item)
   * - static drop, ``make drop-check``
     - -
     - 1.96% VSS, 1.51% VDD (pass, limit 2.2%)
   * - lines / branches covered
     - 100% / 100%
     - 100% / 98.9%
   * - mutants caught, all / control
     - 93.3% / 95%
     - 100% / 90%
   * - SLVT share (``make check-targets``)
     - 0.0%
     - 1.8%
   * - scan chains shifted as mapped
     - 16 a lane
     - 12, and 76 of 76 over the block (longest 895 flops)

The sign-off command was version 1.6d here, against 1.6 or earlier for run
top-30. Its drop check was tried again on the top and reads the same figures,
so the pending row of the drop stays a tool item. ``make check-floorplan``
(lane 8 of 8, top 11 of 11), the four-state reset check and the scan shift
simulation pass. ``make check-targets`` fails the shared drop budget on the
sign-off figure (0.20% + 4.97%), as in run top-30.

``make flat-timing`` in the router's own timer read -32.8 ps, as in run
top-30; run record flat-02 gives the cause and the figures in the static
timer of the sign-off runs (-4.8 ps, open).

Surviving mutants
-----------------

The mutant checks passed their bars, and five mutants survived.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level, number
     - Change
     - Why the top-level bench does not catch it
   * - lane 2
     - the clock into the clock gate of query 11's bounds in column 0
       inverted
     - the bounds load half a cycle early, on a falling edge, and only a
       tuple compared in the same cycle as the load sees the difference;
       the swap loads bounds only after the lanes have drained
   * - lane 23
     - in column 1, the load select of query 9 ignores query bit 0, so
       loading query 8 also loads query 9
     - every swap loads the bounds of queries 0 to 63 in ascending order,
       so query 9 is always written again after query 8
   * - lane 94
     - the BIST controller's four-stage drain register is not cleared by
       reset or by a start
     - a start never comes while a run drains, and reset, at least 16 edges
       long, lets the drain register empty while the status registers are
       held in reset
   * - top 91
     - ``u_collector.carry_valid`` stuck at 0, so a counter readback can
       start while the last carry into the upper half of a counter is
       pending
     - only a count that crosses 2^24 on the last tuple before a readback
       shows it, which takes about 4.2 million tuple beats (about ten
       minutes of simulation)
   * - top 109
     - in the BIST sequencer, the fail flags of lanes 0 and 1 are taken
       again in the later groups, as well as at the end of their own
       group
     - the lanes hold their fail flags from their own done until the next
       start, so taking them again gives the same bits

Lane survivors 2, 23 and 94 are answered by a lane-level testbench, which
drives the lane's ports in ways that the top never does (run record
bench-01); with it the lane's mutant check catches 30 of 30 and 20 of 20. Top survivors 91 and 109 are not answered: 91 needs a
counter past 2^24, which no run within the bench's 40 seconds reaches, and
109 changes no output for any input that the top can apply, by the
reasoning above (no proof was run).

Run top-32: the top's whole sign-off after run lane-18
------------------------------------------------------

After the lane's configuration gained its lane-level bench (run lane-18),
the top's whole sign-off ran again on the same layout, so that its
``levels`` check reads the lane's current verdict::

    SIGNOFF OPEN spf_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Setup (+6.7 ps), hold (+6.6 ps) and the drop (4.83% and 4.97%) are those of
run top-31.
