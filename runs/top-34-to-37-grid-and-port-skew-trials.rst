Top runs 34 to 37: trials of a stronger grid and of the port registers within 30 ps
===================================================================================

None of these runs was kept. The committed top is again that of run top-33,
for the reasons under Outcome below.

Run top-33 passed every top check but the static drop, with two figures near
their limits: the port registers lay up to 36.5 ps from the mean clock
arrival at SS and 30.5 ps at TT, against the specification's 30 ps at every
corner (and sign-off's 37 ps), and the drop stand-in read 1.96% against the
top's 2.2%. Runs 34 to 36 were laid out in a scratch checkout from the same
lane (its DEF, GDS and netlist are byte for byte those of run lane-18). The
route stage alone was redone between runs 34, 35 and 36, and run 37 was laid
out again from the grid.

Grid
----

The stand-in's worst node was at the staging memories at the ends of the
spine. With each layer's resistance halved in turn, the stand-in's
13.7 mV there fell by 1.8 mV for M5, 1.8 for M6, 2.0 for M8, 0.9 for M7,
0.8 for M9 and by 0.1 mV at most for any via layer. M8 and M9 carry no
signal wire (the top routes up to M7), and M5 had 17.8% of its tracks in
demand against 37.6% on M6, so the change leaves M6 alone:

* M8 and M9 straps stand at 5.4 um, half the M7 pitch, still 1.6 um wide.
  M8 may be at most 2 um wide, so the pitch, not the width, doubles.
* M5 straps are 0.408 um wide, the next width that the rules' width table
  allows above 0.216 um.

The bump array is unchanged. M5 demand at global route rose from 17.8% to
18.5%, with no overflow.

Port registers
--------------

Extracted, the 64 registers behind ``u_collector.g_output_gate[0]`` lay from
17.8 to 36.6 ps after the mean at SS in run top-33: the gate had been
moved one level up by the tree stage on the estimate, and routed its subtree
was 14.5 ps slower than its neighbour's, which hangs from the same tree net.
The ECO now moves an output gate one level up where its latest register,
measured on the ECO's own extraction, lies more than 25 ps after the mean
(``TOP_ECO_PORT_WINDOW``: the 30 ps less 5 ps for sign-off's own
extraction). In run 34 that moved ``g_output_gate[1]`` (latest +39.5 ps, then
+23.6 ps), and the port registers lay within 24.9 ps of the mean at every
corner.

ECO repairs
-----------

Run 34 missed setup by 8.8 ps, from the swap bus register
``u_swap.east_edge[214]`` to ``u_lane1``, through nine BUFx2 and BUFx3, and
hold by 1.8 ps on two scan paths between the output registers. The ECO's
setup repair changed nothing in run 34, nor in run 33: its log shows it
stopping on its weighing of area against slack (RSZ-9933). The ECO now

* sizes each BUFx2 and BUFx3 on a path below 22 ps of setup slack, the
  sign-off slack of run top-33, to a BUFx6f of its own threshold, hold
  buffers aside (273 buffers on 242 paths in run 36);
* repairs hold to 10 ps on its own extraction (``TOP_ECO_HOLD_MARGIN``).

In run 35 the hold repair, on this timer's misread of the ``rst_n`` to
``s_axis_tready`` feed-through, put a 31 ps buffer on it, and sign-off read
setup +1.0 ps there. Run 36 leaves that path out of the hold repair as well
as the setup repair. Sign-off times it in every mode.

The stage checks of the top now also cover ``clock_util.tcl`` and
``buffer_stacks.tcl``, which the tree and placement stages source.

Figures
-------

Sign-off figures of runs 34 and 35 come from ``--only slack,clocks,ir`` and
``--only slack,clocks`` runs. The whole sign-off run of run 36 was stopped
after its LVS check had failed (see Outcome): its slack, clocks, equivalence,
gate-level, mutant and routing checks had passed, and it wrote no figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34
     - Run 35
     - Run 36
   * - drop stand-in, VSS / VDD
     - 1.96% / 1.51%
     - 1.19% / 1.05%
     - same grid
     - same grid
   * - sign-off drop, VSS / VDD
     - 4.97% / 4.83%
     - 3.57% / 4.19%
     - not run
     - not reached
   * - port register skew, SS / TT / FF
     - 36.5 / 30.5 / 26.8 ps
     - 24.9 / 24.8 / 24.9 ps
     - 24.8 / 24.6 / 24.7 ps
     - passed, no figure
   * - setup, SS
     - +21.3 ps
     - -8.8 ps
     - +1.0 ps
     - passed, no figure
   * - hold, FF
     - +6.6 ps
     - -1.8 ps
     - +10.0 ps
     - passed, no figure
   * - ECO, setup / hold on its own timer, inputs 25 ps tighter
     - +5.1 / +6.6 ps
     - -9.9 / -0.2 ps
     - +1.5 / +10.7 ps
     - +3.7 / +10.7 ps
   * - hold buffers of the ECO
     - (not counted)
     - 1,648
     - 4,123
     - 4,122

Outcome
-------

The LVS check of run 36 failed on ``gds/cells``: ``spf_lane is not drawn as
in its library``. With its M5 straps 0.408 um wide, the top's grid joined the
staging memories' M4 pins through a via that the router named
``VIA45_1_2_58_58``, a name that the lane's own grid already gives a via with
other enclosures (M4 of 0.136 by 0.096 um against 0.104 by 0.024 um). The GDS
merge keeps one cell of each name, so the lane inside the top's GDS was drawn
with the top's via. The M5 straps went back to 0.216 um (run 37, laid out
again from the grid with the M8 and M9 pitch of 5.4 um kept). Its placement
then changed, the ECO moved all five output gates, the one behind
``g_output_gate[4]`` still lay 35.9 ps late after its one step, and the ECO's
own timer read setup -22.0 ps (TNS -67.6 ps, inputs 25 ps tighter) after its
repairs. With the session's time spent, run 37 was not signed off, and the
top's grid, ECO and constraints went back to those of run top-33, whose
sign-off stands. The stage input lists of the top stay complete.

What these runs showed, for the next layout:

* M8 and M9 at half the M7 pitch, and M5 made wider, take the stand-in from
  1.96% to 1.19%. The M5 width needs a via name of its own first (or a lane
  GDS whose via names cannot meet the top's).
* Moving an output gate by its latest register, on the ECO's extraction,
  brings the port registers within 25 ps at every corner, but it moves the
  ready paths' clock gate enable too.
* The ECO's setup repair changes nothing on this design, and hold repair to a
  margin of its own touches the reset feed-through unless that path is kept
  out of it.
