Lane run 04: outline rounded up to 66%
======================================

Runs 01 to 03 used a core of 426 rows (115.02 um), which puts the
synthesized cells, the scan swap, the taps and the macros at 66.4% of the
core. Rounding the derived height of 115.75 um up instead gives 429 rows
(115.83 um) and 65.96%, which meets the 66% sizing rule. The die became
250.992 x 117.99 um, and the macros moved up with the core edge (accept
macros at y = 74.88, edge macros at y = 32.88). Everything else was kept
from run 02. This is the layout in ``build/lane/flow``, and the views in
``build/lane/views`` were written from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 04
   * - core
     - 248.832 x 115.02 um
     - 248.832 x 115.83 um
   * - setup WNS, scan_en and test_mode held at 0
     - +48.9 ps
     - +64.5 ps
   * - setup WNS / TNS, all paths
     - -242.0 / -3,224 ps
     - -244.9 / -3,290 ps
   * - hold WNS, fast corner, ideal clocks
     - -10.7 ps
     - -11.0 ps
   * - global route overflow, final report
     - 2
     - 0
   * - design area, utilization after placement
     - 19,669 um2, 68.9%
     - 19,687 um2, 68.5%
   * - chains
     - 16 of 813 or 814
     - 16 of 813 or 814

The worst functional path is now the BIST fail flag of the column 2 edge
collar (+64.5 ps), followed by match_vector[50] of the merge (+75.2 ps). The
tightest global route area is still the foot of the column 1 edge macro's
pin face, at 110% of what detailed routing can fill but without overflow.
The setup figures over all paths still come from the test_mode to scan_out
feed-through (run 01).

Not checked: the sign-off early run (the tap rule and the constraints on this
DEF) and detailed routing.
