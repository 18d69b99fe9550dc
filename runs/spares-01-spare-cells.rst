Spares 01: spare cells in the base layers of the lane and the top
==================================================================

Releases 1.1 and 1.2 have no spare cells, so a functional change after the
base masks costs a base respin: functional ECO 1 needed 102 cells placed in
the base layers (run record eco1-01 to eco1-12). Release 1.3 puts clusters
of tied spare cells into the free sites of the routed lane of release 1.1
(the lane of every release) and of the routed ECO top of release 1.2, as a
scripted stage on each routed database (``flow/spares``). The plan of each
level comes from ``scripts/spare_plan.py`` and the derivation below.

What a cluster holds
--------------------

Each cluster holds 25 cells, 2.770 um2, all RVT like the design's own logic:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - NAND2, NOR2, INV
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - AND2
     - ``AND2x2``
     - 4
   * - AND3, OR2, OR3
     - ``AND3x1``, ``OR2x2``, ``OR3x1``
     - 1 each
   * - MUX2 (with the cluster's inverter)
     - ``AO22x2``
     - 1
   * - XOR2
     - ``XOR2x1``
     - 1
   * - buffers of two strengths
     - ``BUFx2``, ``BUFx4``
     - 2 each
   * - flip-flops of the scan flip-flops' kind
     - ``SDFHx1``
     - 2
   * - tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each

The kit has no 2:1 multiplexer, so an AO22 and the cluster's inverter stand
for one. ECO 1's 46 cone cells were 35 AND2, 5 INV, 2 OR3, an AND3, an AND5,
an AO32 and an AO221, so AND2 is the only kind that a cluster holds four of;
AND5, AO32 and AO221 are built from the two- and three-input gates. The
drive strengths are those whose reach (below) is longest at the same size:
``XOR2x1`` reaches 27.0 um where ``XOR2x2`` reaches 14.5, and ``AO22x2``
29.5 um where ``AO22x1`` reaches 18.

Every input of a spare, the flip-flops' clock, data, scan-in and scan
enable included, is on the cluster's tie net ``spare_<cluster>_low``, which
the cluster's ``TIELOx1`` drives. The ``TIEHIx1`` is left free as a constant
1 for the change that uses the cluster, and every other output is free.
The spare flip-flops are on no scan chain.

Reach D
-------

D is the length of wire that the weakest spare drives within a tenth of the
period at SS (74.0 ps of 740), with the wire of the platform's signal
estimate (32.3 ohm/um, 0.1733 fF/um, as placement and repair use), an
Elmore term for the wire, and one ``SDFHx1`` D pin (0.510 fF) at its end.
The spare's input slew is the median slew at the data inputs of the routed
lane at SS, 65.6 ps over 27,472 pins (``make spare-slews``, the register D
pins and every A pin, on the lane's sign-off parasitics). Reaches at 66 ps,
in 0.5 um steps:

.. list-table::
   :header-rows: 1

   * - Spare
     - Reach
   * - ``OR3x1``
     - 16.5 um
   * - ``AND3x1``
     - 20.5 um
   * - ``XOR2x1``
     - 27.0 um
   * - ``AO22x2``
     - 29.5 um
   * - ``NAND2x1``
     - 30.5 um
   * - ``AOI21x1``, ``OAI21x1``
     - 33.5 um
   * - ``INVx1``
     - 34.5 um
   * - ``NOR2x1``
     - 35.5 um
   * - ``OR2x2``
     - 38.0 um
   * - ``BUFx4``
     - 38.5 um
   * - ``AND2x2``
     - 41.5 um
   * - ``BUFx2``
     - 46.0 um

D is 16.5 um, set by ``OR3x1``, whose three-high NOR stack is the slowest
stage of the mix at SS; the ``OR3x2`` reaches only 14 um. A flip-flop starts
a path, so the spare flip-flops are left out. The reach falls quickly with
the input slew: at 40 ps D would be 22 um, and at 80 ps 10.5 um (then set by
``XOR2x1``).

Count and spread
----------------

Every register of a level must lie within D, as ``|dx| + |dy|`` between
cell centres, of a cluster's site. The logic most likely to change must
lie within D of two clusters: ECO 1 put 46 cone cells beside two register
groups that lay about 200 um apart, 23 at each, more than the 17 gates of
one cluster, so the focus logic gets 34 gates and 8 buffers within D. The
focus logic is the column control (offsets, valids, tuple and row inputs),
the bound compare (``above_low``, ``below_high``) and the merge in the lane,
and command decode, ingress, collector, staging and BIST sequencing at the
top. ECO 1's 56 buffers lay along routes from the collector to both
counters, and a route through the focus logic passes a cluster at least
every 2D (33 um), with four buffers each, which is about the spacing at
which the router's repair placed them.

The sites are picked greedily from candidates every 2 um along the rows:
each new site is the one near the first register still short of its cover
that serves the most registers still short. Three further rules came from
the layout runs below. A site keeps at least D/2 from every other where the
registers allow, so that two clusters do not share the same rows and
tracks. The 15% of candidates under the most M2 to M4 wiring in a 10 um
square are left out, and a register that only such sites reach takes the
least crowded of them (four registers at the top, none in the lane). And
the sites are planned within D less 3 um, because the legalizer moves each
cluster's centre from its site by up to 2.65 um (run record spares-02).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - registers, of them in the focus logic
     - 13,012, 1,260
     - 10,730, 8,216
   * - clusters (at least 1% of the standard-cell area needs)
     - 114 (28)
     - 354 (36)
   * - spare and tie cells
     - 2,850
     - 8,850
   * - spare area, share of the standard-cell area
     - 315.8 um2, 4.22% of 7,483.2 um2
     - 980.7 um2, 10.09% of 9,722.8 um2
   * - farthest register from a planned site, farthest focus register from its second
     - 13.5 um, 13.0 um
     - 13.4 um, 13.4 um
   * - farthest register from a placed cluster, farthest focus register from its second (``make check-spares``)
     - 14.2 um, 14.4 um
     - 13.8 um, 14.7 um
   * - clusters in fences, farthest spare from its site
     - none, 9.1 um
     - 17, 6.1 um

The count is set by D, the double cover and the 3 um allowance, not by the
1% floor. At the top the registers are spread along a spine 522 um long,
most of them in the focus logic, so the top needs three times the lane's
clusters. A single cover at the top would have needed 131 clusters on the
same reach without the allowance.

The stage
---------

``flow/spares/spares.tcl`` reads a level's filled routed database (the
lane's ``6_1_fill``, the ECO top's ``6_1_fill``), notes every cell's place,
removes the fill, creates each cluster's cells and tie net, puts a cluster
whose site lies in one of the top's interface fences into that fence's
group, starts the cells in three rows about the cluster's site and legalizes
them with every other cell locked, sets them dont-touch and firm, routes the
tie nets incrementally (on M2 and M3 in the lane, M2 to M7 at the top),
fills the rows again and writes the filled database that the level's own
final stage reads. The final stage, the top's added straps and the GDS
merge then run as for the level's start. The spared top is merged with the
spared lane's GDS and timed with the spared lane's views, which are written
one corner a session.

Runs
----

Each run of the stage takes one to three minutes, and the levels' final
stages another one or two.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Tie net layers
     - Result
   * - lane 1
     - D = 22 um at an input slew of 40 ps, 47 clusters
     - any
     - routed clean; tie nets on M1 to M5 (2 pieces on M5, 140 on M4)
   * - lane 2
     - the same
     - M2 and M3
     - routed clean in six passes of the detailed router, 135 nets rerouted
   * - lane 3
     - D = 16.5 um at 66 ps, 76 clusters
     - M2 and M3
     - routed clean, 249 nets rerouted; whole sign-off SIGNOFF PASS (run lane-spares-01, +26.6 ps setup, +7.9 ps hold)
   * - top 1
     - D = 16.5 um, 232 clusters
     - M2 and M3
     - the 14 clusters in the interface fences were carried out of them (366 cells moved over 12 rows, one 87.8 um), and the router did not converge (6,434 violations left, most between functional nets)
   * - top 2
     - the same, and a cluster whose site lies in a fence joins the fence's group
     - M2 and M3
     - farthest spare 4.9 um from its site; the router diverged from its third pass (stopped)
   * - top 3
     - the same
     - M2 to M4
     - did not converge around two adjacent clusters at the left edge of the ``result_output`` fence (870 violations)
   * - top 4
     - clusters D/2 apart, 228 clusters
     - M2 to M4
     - did not converge around four clusters along the same fence edge (1,548 violations)
   * - top 5
     - crowded sites left out, 244 clusters
     - M2 to M4
     - did not converge around one cluster at (478.1, 232.9) um among the output port buffers (371 violations)
   * - top 6
     - the same
     - M2 to M7
     - routed clean in six passes
   * - lane 4
     - clusters D/2 apart, crowded sites left out, 78 clusters
     - M2 and M3
     - routed clean; whole sign-off stopped when the check of the placed clusters (run record spares-02) showed registers up to 17.8 um from a placed cluster
   * - lane 5, top 7
     - sites planned within D less 3 um, 114 and 354 clusters
     - M2 and M3, M2 to M7
     - both routed clean (lane in four passes, top in six); spare check passes at both levels; runs lane-spares-03 and top-spares-01

The divergence at the top was the router rerouting functional neighbours
of a tie net in the most crowded corners and breaking them in turn; held to
the lowest layers it found no way through. With M5 to M7 open it converged,
and the tie nets still reach every spare's pins on M1.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (start, then run lane-spares-03)
     - Top (ECO top of run eco1-13, then run top-spares-01)
   * - verdict
     - SIGNOFF PASS, then SIGNOFF PASS
     - SIGNOFF OPEN on the drop, then SIGNOFF OPEN on the drop (same figures)
   * - setup SS, hold FF
     - +25.7 / +7.2 ps, then +26.6 / +7.3 ps
     - +21.3 / +8.2 ps, then +21.3 / +8.2 ps
   * - port registers from their mean at SS
     - 9.2 ps, then 9.2 ps
     - 27.7 ps, then 27.7 ps
   * - cell area
     - 7,483.2 um2, then 7,799.0 um2
     - 9,722.8 um2, then 10,703.5 um2
   * - power, bench workload at TT
     - 101.3 mW, then 101.3 mW
     - 522.3 mW, then 522.3 mW
   * - cells added, moved; nets rerouted (sign-off frozen check; goals)
     - 2,736, 0; 301 (at most 2,736, 0; 456)
     - 8,496, 0; 1,327 (at most 8,496, 0; 1,416)
   * - layers of the rerouted nets
     - M1 to M6; the 114 tie nets on M1 to M3, and 26, 3 and 1 neighbours on M4, M5 and M6
     - M1 to M6; of the 354 tie nets 48 stay on M1 to M3, 304 reach M4, one M5 and one M6; 1,063 rerouted nets touch M4, 53 M5 and 15 M6
   * - fill and tap cells added, removed, of another width
     - 1,345, 2,681, 564
     - 6,311, 8,333, 1,886

The goals are the plan's cell count and, for the nets, each cluster's tie
net and at most three neighbours that the router reroutes to clear its own
violations; the first runs rerouted 1.9 to 2.9 neighbours a cluster. The
sign-off command's frozen check counts one cell a cluster fewer than the
stage added (2,736 of 2,850 and 8,496 of 8,850). The cell it leaves out is
each cluster's free TIEHI: the netlist that the check writes of the final
layout lists it with no connection (``TIEHIx1_ASAP7_75t_R spare_c00_tiehi ();``),
as it lists fill and decap cells, and 354 and 114 are the top's and the
lane's cluster counts. The goals were first set at 25 cells a cluster and
are now 24 a cluster, the cells that the check counts (8,496 and 2,736);
the TIEHI cells are placed all the same. ``make check-spares`` counts every
one of them.

Lane setup rose by 0.9 ps and hold by 0.1 ps, with ``cfg_bound[6]`` to
``bound_in[6]`` as the worst setup path. Which of the 187 rerouted
neighbours or the changed fill moved it was not traced; no figure fell. The
top's setup, hold and port register figures did not move beyond their last
digit. Cell area counts the spares.

Not checked here: the spares' own function (a spare has no load and is not
simulated beyond the gate-level runs of the sign-off command), and a
metal-only change made with them, which is left to the first change that
needs one.
