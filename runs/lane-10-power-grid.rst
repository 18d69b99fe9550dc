Lane run 10: power grid from the floorplan
==========================================

Run 08 failed the supply drop, VDD at 1.054% (7.38 mV) and VSS at 0.864%
(6.05 mV) against the lane's 0.8%, in the top rows of the channels. There the
rails were fed by one M5 strap of each supply, and the west end of each rail
lay 4.4 um from it. This run laid the lane out again from the floorplan with
a new M5 pitch, the V1 blockages of run 11 and the scan enable multicycle of
run 12.

Derivation of the pitch
-----------------------

The macros draw 84.3 mW of the lane's 101.3 mW (run 08, with 4.0 and 2.5 mW
added to each edge and accept macro). Their current goes from the M4 bars
through the M5 straps to the M6 pins and never enters a rail. The cells draw
the other 17.0 mW, and the rails carry it. Binned over 6 um of row, the
densest rows of run 08 drew 7.2 uW per um of row (the mean over occupied bins
was 0.44 and the 95th percentile 2.0).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - supply
     - 0.7 V, limit 0.8% (5.6 mV), aim 0.4% (2.8 mV)
   * - rail current, a VDD rail serves two flipped rows
     - J = 2 x 7.2 uW/um / 0.7 V = 20.6 uA/um
   * - M1 rail, 1.268 ohm/sq at 18 nm
     - r = 70.4 ohm/um
   * - stack from a rail to M5 (3, 3, 2 and 2 cuts on V1 to V4)
     - 26 ohm
   * - M5 strap and M5-M6 vias, at the 95th percentile load
     - 0.48 mV per um of strap pitch

A rail fed at both ends by straps of one supply P apart drops r J P^2 / 8 at
its middle, and the stack carries J P. The drop in mV is then about

    0.181 P^2 + 0.536 P + 0.476 P = 0.181 P^2 + 1.01 P   (P in um)

This takes the densest row everywhere, so it overstates the drop. Against the
grids that run 09 measured it reads 10.1 mV for 5.8 mV at 5.184 um and 3.8 mV
for 2.4 mV at 2.592 um, about 1.6 times too high. For 2.8 mV measured the
model may give 4.7 mV, so P must be at most 3.0 um. The slice divisor under
that on the M5 track grid is a sixteenth of a slice, 2.592 um.

With an offset of 2.5 um from the core edge, three strap pairs cross the rows
of each channel, 0.19 um from the west end and 0.12 um from the east end.
Offsets that keep every strap off the macro joints leave one end of the
channel rows fed from 2.1 um away, which by the model is worse than the pitch.
The last pair of each slice therefore stands over the joint of the edge macro
and the next accept macro, where the vias onto the M4 bars are dropped
(at 935 places). Every macro is still crossed by six other pairs.

At this pitch the grid generator joins each rail to an M2 rail of its own
length through one V1 array (a full rail holds 6,912 cuts), where run 07 had
arrays of three cuts under each strap. The M2 rail shares the rail current,
which the derivation above does not count.

Global route
------------

Global routing was judged before detailed routing. Repair after global
routing left 9 edges over the adjusted capacity by one track each, all with
free tracks, against 1 edge in run 07. The tightest area was
(180.1, 34.2) to (182.4, 36.5) um at 107% of what detailed routing can fill,
against 106% in run 07. Setup slack at global route was +27.1 ps at the slow
corner. Detailed routing ended without violations, so the run went on.

The pin slots on M5 fell to 2,233 for 1,549 pins, and the largest shift of a
pin from its target is 2.20 um. The pins and the supply straps of the
abstract have moved, so the top must read the new views.

Result
------

::

    PASS  ir           2 of 2 items passed, 599 s
    drop/VDD pass 0.19743 % (at most 0.8), 1.38 mV at g_column[0].u_column.u_accept_ram.u_macro (9.44, 96.048)
    drop/VSS pass 0.20271 % (at most 0.8), 1.42 mV at g_column[0].u_column.u_accept_ram.u_macro (9.44, 95.664)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 10
   * - M5 pitch, offset
     - 5.184 um, 1.5 um
     - 2.592 um, 2.5 um
   * - drop, VDD / VSS
     - 1.054% / 0.864%
     - 0.197% / 0.203%
   * - worst place
     - top rows of the channels
     - accept macro of column 0
   * - M5 wire of signal nets
     - 118,280 um
     - 125,904 um
   * - global route edges over capacity after repair
     - 1
     - 9

The worst drop now lies in a macro, so the rails are no longer the limit. The
drop is about a quarter of the limit, which leaves the rest to the top.

Not checked: the drop with the top's own grid and bumps, and the current
density of the rails, which sign-off does not judge.
