Static drop 01: where the top's sign-off figure comes from
=========================================================

The top's sign-off drop of run top-33 reads 34.78 mV (4.97%) on VSS at
``u_lane2``, where the project's stand-in (``make drop-check``) reads
8.79 mV at the same lane and 13.70 mV (1.96%) at its worst node, a staging
memory. This record takes the sign-off command's own current and voltage
files of run top-33 (``ir/VSS.current.csv`` and ``ir/VSS.voltage.csv`` in the
top's sign-off folder) and accounts for the difference by hand. Lane 2 is at
(5.184, 5.130) um, mirrored (FS), and 250.992 um wide.

The lane current at one node a shape
------------------------------------

The lane's VSS pin is 22 M6 shapes, 0.288 um wide and 248.8 um long, 5.4 um
apart. The top's M7 VSS straps cross them every 10.8 um, at x = 14.58,
25.38 ... 122.58, 133.38 ... 252.18 um, each with a V6 array of 4 x 7 cuts.
In the sign-off solution, every resistor of a shape that carries more than a
few microamperes runs towards one node, x = 130.68 um, the middle of the
shape. Along the shape at y = 67.54 um::

  M6 122.58 -> 130.68   2.303 mA
  M6 130.68 <- 133.38   4.398 mA
  M6 111.78 -> 122.58   0.436 mA
  M6 133.38 <- 144.18   0.626 mA
  V6 at x = 133.38      3.772 mA    V6 at x = 122.58   1.867 mA

The 22 middle nodes take 144.7 mA together, 6.58 mA a shape, which is the
lane's power of its own run (101.26 mW at 0.7 V). Of the 148.3 mA that the
506 V6 arrays over the lane carry, the two columns beside the middle carry
121.1 mA (75.3 mA at x = 133.38 and 45.8 mA at x = 122.58 um).

By hand
-------

M6 has 0.38 ohm a square in both analyses. The piece from the V6 array at
x = 133.38 um to the middle is 2.70 um long, or 9.4 squares, 3.56 ohm. The
piece from x = 122.58 um is 8.10 um, 10.69 ohm.

.. list-table::
   :header-rows: 1

   * - Term
     - Current
     - Resistance
     - Drop
   * - East piece, y = 67.54 um
     - 4.398 mA
     - 3.56 ohm
     - 15.7 mV
   * - West piece, y = 67.54 um
     - 2.303 mA
     - 10.69 ohm
     - 24.6 mV
   * - East piece, all 22 shapes
     - 3.0 to 6.0 mA
     - 3.56 ohm
     - 10.8 to 21.4 mV
   * - V6 array beside the middle
     - 3.77 mA
     - 8.2 ohm / 28 cuts = 0.29 ohm
     - 1.1 mV

Half a shape (124.4 um, 164 ohm) would give far more than the figure. The
top's straps take the shape up every 10.8 um, so only the piece between the
middle and its two nearest arrays counts, and that piece is part of the
lane's own grid, which the lane's run already counts (0.20%).

The difference at lane 2 is 34.78 - 8.79 = 26.0 mV. The M6 piece to the
middle accounts for 15.7 mV of it on the east side of the shape above, the
V6 array for 1.1 mV, and the rest, about 9 mV, is the same current crowded
into the M7 straps and the M8 and M9 mesh around x = 130 um: 82% of the lane
current climbs through two of the 23 strap columns, where the stand-in
spreads it over all of them. Every term comes from taking each shape's
current at one point in its middle.

The same script under both analyses
-----------------------------------

The stand-in script (``scripts/lane_pin_drop.tcl``, with its own power
share, the platform's resistances and the bump pins) was also run in
OpenROAD, whose drop analysis the sign-off command drives, on the same DEF
of run top-33. The only change was that OpenROAD's report is read from its
log rather than captured.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Worst VSS
     - At ``u_lane2``
     - Lane current taken
   * - Sign-off command, run top-33
     - 34.78 mV (4.97%)
     - 34.78 mV
     - at the middle of each pin shape
   * - Stand-in script in OpenROAD
     - 34.7 mV (4.96%)
     - 34.75 mV
     - at the middle of each pin shape
   * - Stand-in script in the router
     - 13.70 mV (1.96%), staging memory
     - 8.79 mV
     - over the nodes where the top's V6 arrays meet the pins

With the grid, the powers and the sources the same, OpenROAD's analysis
gives the sign-off figure to within 0.1 mV, and the router's gives the
stand-in's. The difference is only where each takes a hard block's current,
not the grid. The ``spf_top:ir`` row stays a ``tool:`` item with this as its
evidence.

Not done
--------

The voltages of the grid nodes between the bumps and the lane are not
written by either analysis, so the 9 mV share of the upper grid is the
remainder of the sum, not a sum of its own terms.
