Lane run 11: signal vias beside the rail vias
=============================================

The whole sign-off of run 08 failed the drc deck on rule V1.S.3 (53 markers in
63 of 312 windows), while the router reported no violation. All 53 markers
were opened in the GDS of run 07. Each one lies between the outer cut of a
rail via array under an M5 strap and a signal ``VIA12`` on the M2 track next
to the rail.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - rail via under each strap (run 07)
     - ``via1_2_120_18_1_3_36_36``, three 18 nm cuts at 36 nm, 2 nm of M2 beyond the outer cuts
   * - signal via
     - ``VIA12`` on the next M2 track, its cut 27 nm above or below the rail cut
   * - offset along the rail
     - 9 to 12 nm past the end of the array
   * - corner to corner
     - 28.4 to 29.5 nm, the deck wants 30 nm

Cause
-----

The deck measures V1 spacing edge by edge. An edge whose M2 does not reach
5 nm beyond it (every edge along an 18 nm M2 wire, and the outer edges of the
rail arrays) must keep 30 nm to any other such edge, corner to corner. The
technology LEF gives V1 a plain spacing of 18 nm, which is all the router
knows, so it placed signal cuts 27 nm beside the rail cuts wherever a cell
pin under a strap was reached from the track next to the rail.

Fix
---

``flow/lane/pre_route.tcl`` blocks V1 up to 30 nm around every V1 array of
the supply nets before detailed routing, and ``flow/lane/post_route.tcl``
removes the blockages once routing is done, so the database and the DEF carry
none. With the grid of run 10 the grid generator joins every rail to M2
through one array along the whole rail, so the blockage covers the M2 track
on each side of every rail and signal vias land on the four middle tracks of
a row only. Detailed routing still ended without violations.

A rule for the router in a copy of the technology LEF would be the cleaner
fix, but the kit's files are not copied into the project.

Result
------

The routed lane of run 10 was checked by ``signoff run signoff/spf_lane.toml
--only drc --out build/scratch/lane_pg/drc_only``::

    fail pending/rule/V1.S.3: nothing fails under the pending row spf_lane:drc:rule/V1.S.3: remove the row
    note: the deck ran on 63 of the die's 312 windows; --seed draws others
    note: 41262 markers lie in 11 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 10
   * - V1.S.3 markers (63 windows)
     - 53
     - 0
   * - markers of stock rules
     - 27,026
     - 41,262
   * - router violations
     - 0
     - 0

The stock markers grew with the number of strap via stacks, which doubled
with the M5 pitch (``V4.M5.AUX.2`` from 7,912 to 15,759 and ``V2.M3.AUX.2``
from 3,632 to 7,208). The row of the pending list was removed.

Not checked: the 249 windows that the deck did not draw.
