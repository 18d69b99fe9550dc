Top runs 26 to 30: buffer stacks, result controls, ECO margin, M6 straps
=======================================================================

Runs 26 to 28 were laid out in scratch folders from the same netlist
(synthesis again, since the constraints changed), each from the floorplan;
run 29 is run 28 laid out again in the main folder from the committed files
(its final DEF and netlist are byte for byte those of run 28), and run 30 is
run 29 laid out again after a change of the constraints' wording. Slack figures
marked sign-off come from ``signoff run ... --only slack,electrical`` on
the run's layout; placed figures from ``make congestion-top`` (ideal clocks,
``scan_en`` and ``test_mode`` held at 0).

Causes read in run 25
---------------------

* Placed WNS -95.9 ps: ``scan_in[28]`` on the south edge to
  ``u_lane1/scan_in[0]``. The port net crosses lane 3 (124 um, no row for a
  buffer), and at the spine's edge stood a stack of eight buffers on one
  spot (about 120 ps): the repairs plan buffers over the lane, and
  legalisation moves them all to the nearest free row. The same stacks sat
  on ``m_axis_tready`` (three, then two more), whose port stood behind the
  staging memory of column 5 on the east edge, 45 um from its first buffer.
* These scan paths are timed at 740 ps only because the lane timing view
  carries the setup arcs of ``scan_in`` without the select; inside the lane
  only ``scan_en`` selects them.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Change
   * - 26
     - Constraints: false path to the lane ``scan_in`` pins in func and bist
       (lane equivalence proof with ``scan_en`` at 0), 13 shift cycles in
       the flow. ``buffer_stacks.tcl`` after detailed placement: a buffer
       that is the only load of another buffer within 3 um is removed
       (1,404 removed).
   * - 27
     - After the placed study's repair, stacks out again and a size-only
       repair; the same after the setup repair behind the tree. The result
       stream controls on the east edge below the column 5 memory. Then the
       ECO's setup and hold repair keep a setup margin of 10 ps (27b: setup
       repair alone, 27d: hold repair too).
   * - 28
     - Top grid: M6 straps at the M7 pitch (10.8 um) instead of twice it.
   * - 29
     - Run 28 in the main folder; whole sign-off.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 25
     - 26
     - 27
     - 27d
     - 28
     - 29
   * - placed WNS, func
     - -95.9
     - -63.1
     - +12.1
     - (as 27)
     - +20.4
     - +20.4
   * - global route WNS, func
     - -57.3
     - -55.8
     - +13.8
     - (as 27)
     - -26.7 (TNS -44.6)
     - -26.7
   * - sign-off setup, SS
     - -10.6, 8 ends
     - -14.3, 4 ends
     - -1.5, 1 end
     - +5.1
     - +6.7
     - +6.7 (whole run)
   * - sign-off hold, FF
     - +6.4
     - +4.5
     - +2.9
     - +2.9
     - +6.6
     - +6.6 (whole run)
   * - drop stand-in, worst net
     - 3.40%
     - -
     - 3.40%
     - -
     - 1.96%
     - 1.96%

Run 26's routed misses were ``m_axis_tready`` into the output clock gate
enables: the gate of ``g_output_gate[1]`` is clocked 165 ps before the mean,
and four stacked buffers made by the setup repair after the tree stood
between the port buffer and the OR gate. Run 27's one miss,
``s_axis_tvalid`` to ``u_ingress.payload_extra_q[4]``, carried three hold
buffers of the ECO's hold repair, which kept setup at +3.8 ps on the flow's
extraction, 5.3 ps more than sign-off read. Run 27b, with only the setup
repair under the margin, changed nothing (its one end under the margin was
``rst_n`` to ``s_axis_tready``, 17 ps short under the flow's own port
reference and met at sign-off); run 27d gave the hold repair the same margin.

Trials that were not kept, all on the placement of run 25 or 26:

* taking the stacks out after the placed repair without a second repair:
  -24.6 ps became -30.5 ps, since some of the removed buffers were the
  repair's own useful ones;
* stacks within 6 um instead of 3 um: -57.2 ps against -53.5 ps after the
  same repair (the repair is not steady: the same input gave -24.6 ps and
  -53.5 ps in two sessions that differed only in reports read before it);
* a size-only repair that may not rebuild logic (sizes, pin swaps and Vt
  swaps only): -39.2 ps, against +6.4 ps with rebuilding.

The static drop
---------------

Sign-off's drop check on run 27 read 4.83% (VDD) and 4.97% (VSS) at the
middle of ``u_lane2``, as on run 25. In its solution the lanes' current
enters the top grid through the V6 cuts on the lane's M6 pins (146 mA over
``u_lane2``) and then runs along the M6 pin shapes, which span the lane, to
one point at their middle (x = 130.68 um): the pieces beside it carry 4.2 to
4.8 mA each. Inside the lane these shapes are the supply of the lane's own
grid, whose cells draw current all along them, and the lane's own run counts
that drop (0.20%). The router's own drop analysis of the same layout, grid,
sheet and via resistances and bump pins, with the powers of the sign-off
runs, spreads a block's current over the nodes where the top's vias meet its
pins; it reads 4 to 5 mV at the lanes, and its worst nodes are the staging
memories (23.8 mV on VSS, 3.40%), whose M4 supply pins reach M7 through few
M6 straps. Run 28's M6 straps at the M7 pitch bring that to 13.7 mV (1.96%).
``make drop-check`` runs this analysis; the pending row of the drop is a
tool item with its figure.

Run 29, whole sign-off
----------------------

The lane's verdict stands (its GDS and the RTL did not change since runs
lane-14 to lane-16). The whole top sign-off ran on run 29 with ``--record``
(about 31 minutes; DRC 15 of them)::

    signoff run signoff/spf_top.toml --out build/signoff/spf_top --record
    SIGNOFF OPEN spf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 29
   * - setup, func and bist, SS
     - -10.6 ps, 8 endpoints
     - +6.7 ps
   * - hold, FF
     - +6.4 ps
     - +6.6 ps
   * - port register skew, SS
     - 33.7 ps
     - 36.5 ps (limit 37)
   * - clock skew / clock slew
     - 43.4 ps / 31.6 ps
     - 50.2 ps / 31.8 ps
   * - timing exceptions / endpoints they take
     - 6 / 0
     - 7 / 128 (the lane ``scan_in`` pins in func and bist)
   * - static drop, sign-off
     - 4.83% VDD, 4.98% VSS
     - 4.83% VDD, 4.97% VSS (open, tool item)
   * - static drop, ``make drop-check``
     - 3.40% VSS, 2.96% VDD
     - 1.96% VSS, 1.51% VDD (pass, limit 2.2%)
   * - placed cells / cell area
     - 69,983 / 9,252 um2
     - 68,528 / 9,486 um2
   * - SLVT cells (``make check-targets``)
     - 4.2%
     - 1.8%
   * - DRC, LVS, equivalence, gate-level runs, lane verdict
     - pass
     - pass (DRC deck on 403 of 2,014 windows)

After the sign-off: ``make check-floorplan`` passes (top 11 of 11), and the
scan shift simulation shifts all 76 chains as mapped (longest 895 flops).
``make check-targets`` fails the shared drop budget on the sign-off figure
(lane 0.20% + top 4.97% = 5.17% against 3%); with the stand-in's figure the
sum would be 0.20% + 1.96% = 2.16%.

Run 30, constraints as a through point
--------------------------------------

The false path of runs 26 to 29 named the lane ``scan_in`` pins as end
points, which holds where the lane is a block and names nothing in the flat
netlist that flat timing reads. It now names them with ``-through``, which
holds in both (commit b2bc627). The layout was made again from the
synthesis on: its final DEF is byte for byte that of run 29. The whole top
sign-off ran on it with ``--record`` (``runs/signoff.csv`` holds its
figures)::

    SIGNOFF OPEN spf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run 29's: setup +6.7 ps at SS, hold +6.6 ps at FF, port
register skew 36.5 ps, 7 exceptions taking 128 endpoints, the drop 4.83% on
VDD and 4.97% on VSS (open, tool item), DRC clean on 403 of 2,014 windows.

Flat timing of the same layout with the four lanes (``make flat-timing``,
the same constraints read flat): func and bist setup -32.8 ps at SS (TNS
-248 ps), hold +1.7 ps at FF, shift passes at SS and FF. Before the change
the flat run timed the lane ``scan_in`` pins in func and bist and read
-112.5 ps. The worst path is ``rst_n`` to ``s_axis_tready``: its budget
counts from the flat mean clock arrival, which takes in the lanes' registers
(60 ps between their early and late arrival), where the top alone counts
from its own registers and meets it. It stays open in ``signoff/pending``
(flat-timing).
