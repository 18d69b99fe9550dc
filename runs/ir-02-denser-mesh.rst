Static drop 02: the denser M8 and M9 mesh, before and after
===========================================================

The top's final stage now adds an M8 and an M9 strap midway between each two
of the grid's straps once the top is routed (``flow/top/mesh.tcl``, commit
0a0b44d). This record gives the drop before and after, and repeats the hand
count of run record ir-01 on the sign-off command's own files of the new run.

Where the drop was
------------------

The stand-in's worst node (``make drop-check``) lay at the staging memories
at the west and east ends of the spine, 13.70 mV (1.96%) on VSS in runs
top-33 and top-42. Halving the resistance of one layer at a time in the
stand-in (trial on the routed top of run top-41) took 2.0 mV off that node
for M8 and 0.8 mV for M9, and less for any lower layer: the current of the
spine's memories and cells reaches the bumps mostly along the M8 straps. M8
and M9 carry no signal wire, since the top routes up to M7, so straps added
there after routing move no cell, clock buffer or wire. Denser straps on the
grid stage itself moved the placement and cost the timing that the ECO had
closed (runs top-34 to top-39).

What was added
--------------

On run top-43: M8 had 69 straps and got 67 more, M9 had 96 and got 94; one
gap on each layer was left out because a strap there would join no strap of
its net on the layer below. 3,193 M7 to M8 and 9,411 M8 to M9 vias were
added, each the grid's own via of its layer pair, at the centre of each
whole crossing; the script checked that all 3,360 and 3,312 crossings of the
grid's own straps had their vias at their centres. The bump pins, laid over
the M9 straps under each bump, went from 189 to 378 on VDD and from 171 to
351 on VSS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run top-42)
     - After (run top-43)
   * - stand-in, VSS, worst node (staging memory, west end)
     - 13.70 mV, 1.96%
     - 10.45 mV, 1.49%
   * - stand-in, VDD, worst node
     - 10.60 mV, 1.51%
     - 9.29 mV, 1.33%
   * - stand-in, VSS, at ``u_lane2``
     - 8.79 mV (run top-33)
     - 5.19 mV
   * - sign-off command, VSS
     - 34.8 mV, 4.97% at ``u_lane2``
     - 27.8 mV, 3.97% at ``u_lane2``
   * - sign-off command, VDD
     - 33.8 mV, 4.83% at ``u_lane2``
     - 29.2 mV, 4.16% at ``u_lane3``
   * - shared budget with the stand-in (lane 0.20%)
     - 2.16%
     - 1.69%

So the top keeps 0.71 points of its 2.2% on its own share, against 0.24
before.

.. image:: images/ir-02-vss-drop-map.png

The map (``make drop-map-before`` on the build of run top-43, which runs
``scripts/drop_map.py`` on the stand-in's VSS voltage files) shows
the largest drop in each 2 um square, before on the left and after on the
right, from blue at no drop through green (half the limit) and yellow to
red at 15.4 mV (2.2%), magenta above it; the ticks of the bar are at each
quarter of the limit. The spine runs across the middle; each memory and lane
is a small square at its supply node, the white space around them is where
no cell pin lies. The left map is the stand-in on the same routed top
without the added straps (``6_1_fill.odb`` of run top-43, written as DEF),
which has the grid of run top-42 and gives its figures again: 13.70 mV
(1.96%) on VSS and 10.60 mV (1.51%) on VDD. The largest node of each
voltage file is 13.73 and 10.45 mV, against the 13.70 and 10.40 mV that the
stand-in reports.

What it costs
-------------

The added M8 straps lie over the top's M7 wires, the clock's among them,
and the extraction gives those wires more capacitance: the mean clock
arrival at the port registers rose from 366.8 to 374.0 ps at SS, and the
latest port register, behind the output gate that the ECO may not move
(review row C9), went from 26.9 to 27.7 ps after the mean at SS (20.0 to
20.5 at TT, 18.7 to 19.2 at FF), against 30 ps. Setup at sign-off stayed at
+21.3 ps and hold went from +8.1 to +8.2 ps; the flat timing of the top with
its lanes went from +19.4 to +18.2 ps of setup at SS.

The sign-off figure by hand, on run top-43
------------------------------------------

From the command's own files of run top-43 (``ir/VSS.current.csv`` and
``ir/VSS.voltage.csv`` in the top's sign-off folder), at ``u_lane2``, whose
middle node is again at x = 130.68 um::

  M6 130.68 <- 133.38 at y = 67.54   4.776 mA
  M6 122.58 -> 130.68 at y = 67.54   2.101 mA
  V6 at x = 133.38, y = 67.54        4.359 mA
  all V6 arrays over the lane        145.9 mA, of which 86.5 mA at x = 133.38
                                     and 42.0 mA at x = 122.58

.. list-table::
   :header-rows: 1

   * - Term
     - Current
     - Resistance
     - Drop
   * - East piece, y = 67.54 um
     - 4.776 mA
     - 3.56 ohm (2.70 um, 9.4 squares of 0.38 ohm)
     - 17.0 mV
   * - East piece, all 22 shapes
     - 3.51 to 5.62 mA
     - 3.56 ohm
     - 12.5 to 20.0 mV
   * - V6 array beside the middle
     - 4.36 mA
     - 0.29 ohm (28 cuts)
     - 1.3 mV

The difference at ``u_lane2`` is 27.78 - 5.19 = 22.6 mV. The M6 piece to the
middle node gives 17.0 mV of it and the V6 array 1.3 mV, so 4.3 mV is left
for the same current crowded into two of the lane's 23 strap columns (88% of
it), where ir-01 left about 9 mV before the mesh. The part that the grid
above M7 adds shrank with the mesh; the part that comes from taking a
lane's current at one node a shape did not change, as the lane did not.

Not done
--------

The run of the stand-in script in the command's own analysis (ir-01, on run
top-33) was not repeated on run top-43. The VDD files were not counted by
hand.
