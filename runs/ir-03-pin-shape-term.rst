Static drop 03: the pin shapes' term of the shared budget
=========================================================

Each lane takes its supply through 22 M6 pin shapes a net, 0.288 um wide and
248.832 um long. The top feeds every shape through the V6 arrays (4 x 7
cuts) under its M7 straps, one every 10.8 um, 23 arrays a shape. The lane's
own drop run holds the pin shapes at the supply along their whole length,
and the stand-in (``make drop-check``) feeds each lane's current into the top
at the nodes where the arrays meet the shapes. The drop along a shape
between two arrays is therefore counted by neither. In the stand-in's own
current file of the ECO top (``build/signoff/drop-eco1/VSS.current.csv``),
the VSS shape of ``u_lane2`` at y = 40.54 um has M6 nodes only at the edges
of its arrays, and no M6 piece of it carries more than 0.10 mA, against the
6.58 mA that its arrays take up.

``make check-targets`` now bounds that drop and adds it to the shared budget
as a third term, lane + top + pin shapes, against 3%. The top's figure is
still the sign-off command's, so the check still fails on it.

Model
-----

Each shape is taken as a line of M6, held at the supply at the centre of
each of the top's arrays over it and loaded by the lane's own grid. A
stretch between two arrays is fed from both ends, and a stretch between the
outermost array and the end of the shape from one end only. Every stretch is
taken at the larger of two estimates:

* the shape's mean current spread evenly, ``i r p^2 / 8`` between two arrays
  and ``i r p^2 / 2`` beyond the outermost one (``i`` the shape's current a micron,
  ``r`` the resistance a micron, ``p`` the length of the stretch);
* the currents that the lane's own run sends through each V5 via under the
  shape, as point loads on the same line, solved exactly.

Both are needed. The lane draws its current in lumps (the memory columns),
and between two arrays the even spread gives only 0.85 mV where the lane's
vias give 2.20 mV. Beyond the outermost array the even spread is the larger,
because it puts current right up to the end of the shape. The stretches are
measured between array centres, although each array is 0.5 um wide, and the
line leaves out the lane's M5 straps under the shapes, which tie them
together. Both choices make the term larger.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Source
     - Value
   * - Lane current of each shape
     - the lane's sign-off run, ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, summed over the V5 vias under each shape
     - 144.66 mA a net (101.26 mW at 0.7 V, checked to 1%), 1.7 to 11.1 mA a shape, 10.3 to 11.1 mA on each of the eight shapes above y = 77 um
   * - Pin shapes
     - ``build/lane/views/spf_lane.lef``
     - 22 a net on M6, x = 1.080 to 249.912 um in the lane
   * - Top's arrays over the shapes
     - ``layout/final.def`` of the top's sign-off run, whose supply wiring is byte for byte that of both tops' ``6_final.def``
     - 23 a shape, 10.8 um apart, listed below
   * - M6 resistance
     - the platform's ``setRC.tcl``, as the stand-in reads it (0.0118619 kohm/um at the 0.032 um minimum width)
     - 0.380 ohm a square, 1.318 ohm/um on a 0.288 um shape (sign-off uses 0.38 ohm a square)

The arrays sit at the same x over every shape of a net in a lane, so the
lanes differ only in the stretches beyond the first and last array (in the
lane's own x, lanes 2 and 3 being mirrored in y only):

.. list-table::
   :header-rows: 1

   * - Net
     - Lanes
     - Beyond the first array (west)
     - Beyond the last array (east)
   * - VDD
     - ``u_lane0``, ``u_lane2``
     - 2.916 um
     - 8.316 um
   * - VDD
     - ``u_lane1``, ``u_lane3``
     - 1.188 um
     - 10.044 um
   * - VSS
     - ``u_lane0``, ``u_lane2``
     - 8.316 um
     - 2.916 um
   * - VSS
     - ``u_lane1``, ``u_lane3``
     - 6.588 um
     - 4.644 um

Figures
-------

.. list-table::
   :header-rows: 1

   * - Net
     - Worst stretch (lane's own coordinates)
     - Even spread
     - Lane's vias
     - Term
   * - VDD
     - ``u_lane1`` and ``u_lane3``, shape at y = 93.764 um, x = 239.868 to 249.912 um, fed at one end (0.427 mA)
     - 2.97 mV
     - 2.08 mV
     - 2.97 mV, 0.424%
   * - VDD, between arrays
     - ``u_lane0`` and ``u_lane2``, shape at y = 88.364 um, x = 3.996 to 14.796 um (0.940 mA)
     - 0.85 mV
     - 2.24 mV
     - below the end stretch
   * - VSS
     - ``u_lane0`` and ``u_lane2``, shape at y = 82.580 um, x = 128.196 to 138.996 um, between arrays (0.940 mA)
     - 0.85 mV
     - 2.20 mV
     - 2.20 mV, 0.314%
   * - VSS, at the end of a shape
     - ``u_lane0`` and ``u_lane2``, shape at y = 93.380 um, x = 1.080 to 9.396 um, fed at one end
     - 2.03 mV
     - 2.00 mV
     - below the stretch between arrays

``make check-targets`` on the frozen top, and with
``CHECK_TOP_RUN=build/signoff/spf_top_eco1`` on the ECO top, gives the same
ir lines at both::

  check_targets: ir VDD pin shapes: 2.971 mV, 0.424% at u_lane1, M6 shape at y 93.764 um, x 239.868 to 249.912 um
    beyond the outermost top via (10.044 um, fed at one end), 0.427 mA of the shape's 11.12 mA drawn there, from the
    shape's mean current spread evenly (via currents 2.076 mV); lane 144.66 mA over 22 shapes, 23 top vias a shape,
    1.3180 ohm/um
  check_targets: FAIL ir VDD: lane 0.197% + top 4.165% + pin shapes 0.424% = 4.787%, limit 3.0%
  check_targets: ir VSS pin shapes: 2.197 mV, 0.314% at u_lane0, M6 shape at y 82.580 um, x 128.196 to 138.996 um
    between two top vias (10.800 um), 0.940 mA of the shape's 10.98 mA drawn there, from the lane's via currents
    (even spread 0.848 mV); lane 144.66 mA over 22 shapes, 23 top vias a shape, 1.3180 ohm/um
  check_targets: FAIL ir VSS: lane 0.203% + top 3.968% + pin shapes 0.314% = 4.485%, limit 3.0%

The shared budget, before and after:

.. list-table::
   :header-rows: 1

   * - Net
     - Lane
     - Top
     - Pin shapes
     - Sum before
     - Sum now
   * - VDD, sign-off top
     - 0.197%
     - 4.165%
     - 0.424%
     - 4.362%
     - 4.787%, fails
   * - VSS, sign-off top
     - 0.203%
     - 3.968%
     - 0.314%
     - 4.171%
     - 4.485%, fails
   * - VDD, stand-in top
     - 0.197%
     - 1.33%
     - 0.424%
     - 1.53%
     - 1.95%
   * - VSS, stand-in top
     - 0.203%
     - 1.49%
     - 0.314%
     - 1.69%
     - 2.01%

With the stand-in's top figure the sum stays within 3%, with about a third
of the budget to spare. The stand-in's worst node lies at the staging
memories, not in a lane (at ``u_lane2`` it reads 5.19 mV on VSS, run record
ir-02), so adding the term to it overstates the sum at any one node.

The term against a run
----------------------

To see how much the term overstates, the lane's own drop run was repeated
in the router's own drop analysis with the pin shapes fed only under the
top's arrays (one 0.544 x 0.288 um source over each array) instead of along
their whole length. The lane's powers and layout were those of its sign-off
run. This is not a sign-off run and does not replace the lane's figure.

.. list-table::
   :header-rows: 1

   * - Supply of the lane's pins
     - VDD
     - VSS
   * - whole shapes, lane's sign-off run
     - 1.38 mV, 0.197%
     - 1.42 mV, 0.203%
   * - whole shapes, router's analysis
     - 1.61 mV, 0.23%
     - 1.45 mV, 0.21%
   * - under the arrays of ``u_lane0`` and ``u_lane2``
     - 2.03 mV, 0.29%
     - 2.28 mV, 0.33%
   * - under the arrays of ``u_lane1`` and ``u_lane3``
     - 2.03 mV, 0.29%
     - 1.96 mV, 0.28%

Feeding the pins only under the arrays raises the lane's worst node by
0.42 mV on VDD and 0.83 mV on VSS in the same analysis, where the term adds
2.97 and 2.20 mV. The lane's M5 straps, which join its shapes, carry much
of the current around each stretch, so the term holds with room.

Seen to fail
------------

The check was run on a copy of the ECO top's DEF with the 1,012 V6 arrays
over ``u_lane3`` taken out, and on a lane folder that links the lane run's
report and VSS current file but has no VDD current file. ``ARGS`` stands for
``--lane-lef build/lane/views/spf_lane.lef --tech-lef
$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --rc
$FLOW_HOME/platforms/asap7/setRC.tcl --volts 0.7``::

  $ python3 scripts/check_targets.py --lane build/signoff/spf_lane --top build/signoff/spf_top_eco1 \
      --top-def build/signoff/drop-pin-term/no-lane3-vias.def $ARGS
  check_targets: FAIL ir: VDD: no top via on the pin shape of u_lane3 at (1.08, 115.22, 249.912, 115.508)

  $ python3 scripts/check_targets.py --lane build/signoff/drop-pin-term/lane-no-vdd --top build/signoff/spf_top_eco1 \
      --top-def build/signoff/spf_top_eco1/layout/final.def $ARGS
  check_targets: FAIL ir: [Errno 2] No such file or directory: 'build/signoff/drop-pin-term/lane-no-vdd/ir/VDD.current.csv'

Both exit with 1. With the VSS current file linked in as VDD's, the check
stops on the first via that lies under no VDD shape (``line 531651: via at
(3.32, 1.58) on M6 under no pin shape``).

Not checked
-----------

* The lane's currents come from its own run, with the shapes held at the
  supply. With the shapes' own drop they shift a little, and this was not
  iterated.
* The run above was made in the router's analysis only. The sign-off
  command's analysis was not run with the pins fed under the arrays.
* The stand-in shares each lane's current evenly over its 22 shapes
  (6.58 mA each), while the lane draws 1.7 to 11.1 mA a shape, most in its
  upper third. What that does to the top's own figure was not looked at.
* The term is static, at the lane's sign-off power. The V6 arrays and the
  M7 straps are the top's and stay in its figure.
