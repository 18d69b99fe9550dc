Lane run 02: soft blockages at the edge macro corners
=====================================================

Run 01 overflowed global routing at the lower west corner of the edge
macros, where each edge macro's read pins begin. A soft placement blockage
was added over each such corner, from 4 um west and 4 um south of the corner
to 2 um east and 4 um north of it. A soft blockage keeps global placement out
but lets the legalizer and the resizer use the space. The run was restarted
from macro placement, where the blockages are made, and the netlist and
constraints were unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - global route overflow (gcell edges)
     - 11
     - 2
   * - tightest area
     - 110%
     - 108%
   * - setup WNS, scan_en and test_mode held at 0
     - +52.2 ps
     - +48.9 ps
   * - setup WNS / TNS, all paths
     - -232.2 / -3,185 ps
     - -242.0 / -3,224 ps
   * - hold WNS, fast corner, ideal clocks
     - -10.7 ps
     - -10.7 ps
   * - design area, utilization
     - 19,664 um2, 68.9%
     - 19,669 um2, 68.9%
   * - longest chain
     - 814
     - 814

The two overflowing edges that remain are single tracks on M2 and M4 at the
foot of the column 1 edge macro's pin face (68.4, 33.1) to (70.7, 35.3) um,
inside gcells that the macro partly covers. They are left to the detailed
router. The setup figures with all paths still come from the test_mode to
scan_out feed-through of run 01, which waits for the constraint change.

The timing view was written from this database at the slow corner, with
ideal clocks and estimated wires.
