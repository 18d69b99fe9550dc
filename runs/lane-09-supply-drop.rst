Lane run 09: supply drop in the channels
========================================

The whole sign-off of run 08 failed the supply drop, VDD at 1.054% and VSS at
0.864% against 0.8%, in the top rows of the channels between the macros. With
the M5 straps at a pitch of 5.184 um and an offset of 1.5 um from the core
edge, only one strap of each supply crosses the 5.8 um of row in a channel.
The next one to the west runs in the gap between the rows and the accept
macro.

Two grids were tried in scratch copies of the lane, each run from the power
grid to the GDS and then through sign-off's drop check alone, with ``flow``
pointed at the copy. The netlist, floorplan and macro placement were those of
run 07.

.. list-table::
   :header-rows: 1

   * - Grid (M5 pitch, offset)
     - Drop, VDD / VSS
     - Global route overflow after repair
     - Setup WNS at global route, slow
   * - 5.184 um, 1.5 um (run 07)
     - 1.054% / 0.864%
     - 0
     - +17.3 ps
   * - 5.184 um, 2.5 um
     - 0.76% / 0.83%
     - 1 edge, 1 track
     - +13.2 ps
   * - 2.592 um, 2.5 um
     - 0.34% / 0.34%
     - 1 edge, 1 track
     - +13.5 ps

An offset of 2.5 um puts both straps of the pitch into every channel and cures
VDD, but VSS then peaks at 0.83% in the column logic of column 2,
(93.3, 55.1) um. Halving the pitch leaves the drop under half the limit. Both
grids left one global route edge a track over after repair, and the halved
pitch costs M5 pin slots (2,233 left for 1,549
pins, largest shift of a pin 2.2 um). The V1.S.3 markers did not go away with
the first grid (71 in the 63 windows checked).

Neither grid was adopted. Both move the M5 pins and so the abstract that the
top reads, and the lane's whole sign-off was run on the grid of run 07. The
halved pitch with an offset of 2.5 um is the change to make in ``pdn.tcl`` and
``config.mk`` when the lane is next run through, after the overflow edge is
dealt with.

Not checked: sign-off timing and drc of the halved pitch.
