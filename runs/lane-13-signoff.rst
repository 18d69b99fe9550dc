Lane run 13: whole sign-off of run 10
=====================================

The lane of run 10 was written out again as views (``make views-lane``:
``spf_lane.lef``, ``spf_lane_SS.lib``, ``spf_lane_TT.lib``,
``spf_lane_FF.lib``, ``spf_lane.v`` and ``spf_lane.spef``), proved equal to
the RTL by ``make equiv-lane`` (EQUIVALENT, exit 0, with ``scan_en`` held at
0), and run through every sign-off check once::

    signoff run signoff/spf_lane.toml --out build/scratch/lane_pg/signoff

Before the run, the pending rows of the lane for ``ir``, ``drc`` and the
gate-level ``bist_fault`` runs were removed, so that the verdict shows what
really fails. No other whole sign-off ran at the same time. The run took
about 11 minutes.

::

    SIGNOFF OPEN spf_lane (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Only ``record`` stays open, because no lane run has been recorded in
``runs/signoff.csv`` (that row of the pending list covers both levels). The
gate-level ``bist_fault`` runs now pass on the synthesized and the final
netlist, since the fault matcher of the memory models follows flattened
names. The lane's mutants now pass as well (93.3%, 28 of 30 caught), and the
pending row ``spf_lane:mutants:all`` was left as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (layout of run 07)
     - Run 13 (layout of run 10)
   * - setup slack, slow, func and bist / shift
     - +11.4 ps / +3,252 ps
     - +25.7 ps / +3,267 ps
   * - hold slack, fast
     - +9.1 ps
     - +7.2 ps
   * - mean clock arrival at the registers, SS / TT / FF
     - 208.8 / 152.7 / 121.8 ps
     - 210.4 / 153.9 / 122.5 ps
   * - clock skew, clock slew, port skew
     - 18.5 ps, 28.9 ps, 9.9 ps
     - 20.7 ps, 30.9 ps, 9.2 ps
   * - IR drop, VDD / VSS
     - 1.054% / 0.864%
     - 0.197% / 0.203%
   * - V1.S.3 markers, markers of stock rules
     - 53, 27,026
     - 0, 41,262
   * - router violations
     - 0
     - 0
   * - cells placed, cell area
     - 39,776, 7,533 um2
     - 38,196, 7,483 um2
   * - utilization
     - 70.5%
     - 70.3%
   * - power, of it the macros
     - 101.3 mW, 84.3 mW
     - 101.3 mW, 84.3 mW
   * - signal wire, vias
     - 361,485 um, 427,394
     - 383,658 um, 453,373
   * - mutants caught
     - 76.7%
     - 93.3%

The mean clock arrival and the clock tree paths of the new timing views are
in the lane README, and the top must balance its tree against them again.

Not checked
-----------

The drc deck ran on 63 of the 312 windows of the die. The run was not made
with ``--record``. The hold slack of +7.2 ps at the fast corner keeps less than
the 10 ps margin that the flow repairs to, so flat timing at the top may read
hold a few ps short at the lane's inner paths.
