Spares 02: the spare cell check
===============================

Each spared level carries clusters of spare cells in its base layers, as
planned by ``scripts/spare_plan.py`` and laid in by ``flow/spares/spares.tcl``.
``make check-spares`` runs ``scripts/check_spares.py`` on the final DEF of the
spared lane and of the spared top, with the kit's LEFs (the top adds the
staging memory and the spared lane's abstract), the level's
``build/spares/LEVEL/plan.tsv`` and the focus patterns of
``flow/spares/spares.mk``. ``make check-spares-lane`` and
``make check-spares-top`` run one level each, and ``SPARES_CHECK_LANE_DEF``
and ``SPARES_CHECK_TOP_DEF`` point them at another DEF. The check prints a
line for each item and ends with ``check_spares: PASS LEVEL`` or
``check_spares: FAIL LEVEL``. A missing file, a DEF line that it cannot read,
a missing section or a section whose count disagrees with its contents ends
the run with ``FAIL ... the check could not run``.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - count by kind and master, by cluster
     - the DEF holds exactly the plan's cells of each kind and master, level
       wide and in every cluster
   * - names and masters
     - every planned name is present with its planned master, and no other
       ``spare_*`` cell is
   * - inputs on their own tie net
     - every input pin of every spare (LEF directions, supply pins left out,
       the flip-flops' CLK, D, SE and SI included) is on ``spare_CLUSTER_low``
       and on no other net
   * - tie nets
     - each tie net is driven by its own cluster's TIELO (pin L) alone and
       holds nothing but pins of its own cluster's spares
   * - outputs free
     - every other spare output, the TIEHI's H included, is on no net or alone
       on its net
   * - reach D
     - every register (master ``SDF*`` or ``DFF*``, spares left out) lies
       within D of the placed centre of a cluster, measured as
       abs(dx) + abs(dy) between cell centres, the cluster's centre being the
       mean of its cells' centres
   * - focus cover
     - every register matched by the level's focus patterns lies within D of
       as many clusters as the plan's ``focus_cover``
   * - legal sites
     - every spare is FIXED on a row, at the row's y, on its site grid, in its
       orientation and site, inside the core and the die, and overlaps no cell
       other than fillers (LEF class ``CORE SPACER``, the decaps included)
   * - tie net routing
     - every tie net is routed, and its wires and vias touch only M1 up to
       the level's highest tie layer and the vias between them

D and the focus cover are read from the plan's first line. The spare map of
the hand-off (``make handoff-spares``, in ``scripts/handoff/spares.mk``) is
written by the same script after the same check, so a level that misses an
item gets no map.

Results
-------

The first check, on plans that covered each register within D of a
cluster's planned site, failed at both levels. Counts, names, tie nets, free
outputs and legal sites passed, but reach and focus cover failed at both,
and the top's tie nets climbed to M4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Plan
     - ``D_um 16.5 focus_cover 2``, 78 clusters, 1,950 cells
     - ``D_um 16.5 focus_cover 2``, 244 clusters, 6,100 cells
   * - Farthest register, planned sites
     - 16.5 um
     - 16.5 um
   * - Farthest register, placed centres
     - 17.787 um (``bist_mode_in``, cluster c25)
     - 17.199 um (``u_swap.cfg_bound[139]``, cluster c46)
   * - Registers beyond D
     - 4 of 13,012
     - 8 of 10,730
   * - Focus registers within D of fewer than 2 clusters
     - 7 of 1,260, the worst with its second cluster at 16.786 um
     - 33 of 8,216, the worst at 17.318 um
   * - Cluster centre from its planned site
     - median 1.03 um, largest 2.65 um (c03)
     - median 0.99 um, largest 2.08 um (c166)

The layout stage starts each cluster in three rows about its site and the
legalizer takes the cells to the nearest free sites, so the centre of every
cluster moves, by up to 2.65 um, and a register planned at 16.5 um can end
beyond D. The plan now covers every register within D less 3 um
(``--allowance-um 3``), and the check keeps D as the plan gives it. The
top's tie nets are routed on M2 to M7, because the router did not converge
in the top's crowded corners with M2 and M3 or with M2 to M4 (run record
spares-01), so the check takes the highest tie layer of each level from
``SPARE_TIE_LAYERS_lane`` and ``SPARE_TIE_LAYERS_top`` in
``flow/spares/spares.mk`` (``--tie-top-layer``): M3 in the lane, M7 at the
top. The failing lines of the first check::

    check_spares: lane: reach D 16.5 um: MISS bist_mode_in$_SDFF_PP0_ is 17.787 um from the nearest cluster c25 (D 16.5 um)
    check_spares: lane: focus cover 2: MISS g_column[5].u_column.above_low[18]$_DFF_P_ has 1 clusters within D, 2 needed; its 2 nearest lie within 16.786 um
    check_spares: FAIL lane, 2 checks missed: reach D 16.5 um, focus cover 2 (...)
    check_spares: top: reach D 16.5 um: MISS u_swap.cfg_bound[139]$_DFF_P_ is 17.199 um from the nearest cluster c46 (D 16.5 um)
    check_spares: FAIL top, 3 checks missed: reach D 16.5 um, focus cover 2, tie net routing (...)

On the final plans (114 clusters in the lane, 354 at the top) both levels
pass::

    check_spares: lane: reach D 16.5 um: ok, 13012 registers, the farthest 14.185 um from cluster c90
    check_spares: lane: focus cover 2: ok, 1260 focus registers, each within D of 2 clusters or more; the weakest g_column[3].u_column.offset[3][1]$_DFF_P_, within D of 2, its 2 nearest within 14.353 um
    check_spares: lane: legal sites: ok, 2850 spares FIXED on their row's site grid and orientation, inside the core, overlapping no cell but fillers
    check_spares: lane: tie net routing: ok, 114 tie nets routed on M1 to M3 alone
    check_spares: PASS lane, 2850 spares in 114 clusters as planned, tied, free and legally placed
    check_spares: top: inputs on their own tie net: ok, 17700 input pins of 8850 spares
    check_spares: top: outputs free: ok, 8496 outputs on no net or alone on their net, none on a functional net
    check_spares: top: reach D 16.5 um: ok, 10730 registers, the farthest 13.797 um from cluster c103
    check_spares: top: focus cover 2: ok, 8216 focus registers, each within D of 2 clusters or more; the weakest u_collector.g_output_data[1].data[22]$_DFF_P_, within D of 2, its 2 nearest within 14.666 um
    check_spares: top: tie net routing: ok, 354 tie nets routed on M1 to M7 alone
    check_spares: PASS top, 8850 spares in 354 clusters as planned, tied, free and legally placed

Seen to fail
------------

Six copies of the spared lane's final DEF were made in
``build/spares/check-dev``, one defect each, and each was checked with the
same target::

    base=build/spares/lane/flow/results/asap7/spf_lane/base/6_final.def
    out=build/spares/check-dev
    awk '$1 == "-" && $2 == "spare_c00_nand2_0" { $7 += 27; $0 = "    " $0 } { print }' $base > $out/off_grid.def
    sed 's/^    - _00001_ ( _28974_ A ) /    - _00001_ ( _28974_ A ) ( spare_c05_nand2_0 Y ) /' $base > $out/output_on_net.def
    sed '/^ *- spare_c00_low /,/;$/s/ ( spare_c00_flop_0 SE )//' $base > $out/input_off_tie.def
    sed 's/^    - spare_c00_inv_0 INVx1_ASAP7_75t_R /    - spare_c00_inv_0 INVx2_ASAP7_75t_R /' $base > $out/resized.def
    awk '/^COMPONENTS [0-9]+ ;$/ { $2 -= 25 } /^NETS [0-9]+ ;$/ { $2 -= 1 }
         /^    - spare_c25_/ { skip = 1 } skip { if (/;$/) skip = 0; next } { print }' $base > $out/cluster_removed.def
    awk '/^    - spare_c00_low / { tie = 1 } tie && /^      NEW M3 / { sub(/NEW M3/, "NEW M4"); tie = 0 } { print }' \
      $base > $out/tie_on_m4.def
    make check-spares-lane SPARES_CHECK_LANE_DEF=$out/NAME.def

The copies were made from the spared lane of the first plan (78 clusters).
Every run exited 1. Beside the two reach items that that lane missed, each
printed the lines of its own defect:

.. list-table::
   :header-rows: 1

   * - Copy
     - Defect
     - Lines of the defect
   * - ``off_grid``
     - ``spare_c00_nand2_0`` moved 27 units (half a site) to the right
     - ``legal sites: MISS spare_c00_nand2_0 at x 16.389 um is off the site
       grid of ROW_55 (27 units past a site)``, and its overlap with
       ``spare_c00_nand2_1``
   * - ``output_on_net``
     - output Y of ``spare_c05_nand2_0`` added to functional net ``_00001_``
     - ``outputs free: MISS spare_c05_nand2_0/Y is on _00001_ with 3 other
       pins``
   * - ``input_off_tie``
     - SE of ``spare_c00_flop_0`` taken off ``spare_c00_low``
     - ``inputs on their own tie net: MISS spare_c00_flop_0/SE is on no net,
       not spare_c00_low``
   * - ``resized``
     - ``spare_c00_inv_0`` turned from INVx1 to INVx2
     - ``names and masters: MISS spare_c00_inv_0 is INVx2_ASAP7_75t_R,
       planned INVx1_ASAP7_75t_R``, the two count items, and the wider
       cell's overlap with ``spare_c00_buf4_0``
   * - ``cluster_removed``
     - cluster c25 removed, its 25 cells and its tie net
     - ``reach D 16.5 um: FAIL, 71 misses`` (4 on the real lane), with
       ``bist_mode_in`` now 19.856 um from cluster c61 and the farthest
       register at 20.497 um, and the count, name, tie net and routing items
       for c25
   * - ``tie_on_m4``
     - the first M3 wire of ``spare_c00_low`` moved to M4
     - ``tie net routing: MISS spare_c00_low uses M4``

A copy with one spare's placement cut to ``( 1 )`` and a copy without the
NETS section each ended the run, and so did the top while its DEF was not
yet written::

    check_spares: FAIL lane, the check could not run: CheckError: .../unparsed.def: unparsed placement of spare_c00_or3_0: ...
    check_spares: FAIL lane, the check could not run: CheckError: .../no_nets.def: no NETS
    check_spares: FAIL top, the check could not run: FileNotFoundError: [Errno 2] No such file or directory: '.../spf_top/base/6_final.def'

Scan map
--------

``scripts/handoff/scan_map.py`` now lists every spare scan flip-flop of the
netlists (an instance ``spare_*`` of an ``SDF*`` cell) after the chains, one
row each with ``spare`` in the chain column, ``-`` in the columns that
describe a chain, the instance in ``first_flop`` and ``last_flop``, and two
new last columns, ``level`` (top or lane) and ``cluster``. The chain rows
carry ``top`` or ``lane`` and ``-`` there, and their first ten columns are
unchanged. A flop on no chain that is not a spare still fails the trace. It
was run on the spared netlists, writing to the scratch folder::

    make handoff-scan SCAN_MAP_OUT=build/spares/check-dev/scan/spf_top_scan_map.tsv HANDOFF=$PWD/build/spares/check-dev/handoff

    scan_map: traced 16 lane chains of 813 to 814 flops
    scan_map: 62778 flip-flops on 76 chains, each once
    scan_map: 1112 spare flip-flops on no chain: 488 in the top and 156 in each lane
    scan_map: pass, 76 chains traced

The map holds 76 chain rows, whose first ten columns match
``doc/scan_map.tsv`` line for line, and 1,112 spare rows such as::

    spare	-	-	-	-	-	spare_c00_flop_0	spare_c00_flop_0	-	-	top	c00
    spare	-	-	u_lane0	-	-	u_lane0/spare_c00_flop_0	u_lane0/spare_c00_flop_0	-	-	lane	c00

The lane's own map lists the 156 spares of the lane netlist in the same way.
On the unspared netlists (the release lane and the ECO top) the map lists no
spare and its first ten columns equal ``doc/scan_map.tsv``. A copy of the
spared lane netlist with one spare flip-flop renamed ``extra_c00_flop_0``
failed::

    scan_map: FAIL 4 flip-flops are on no chain, such as u_lane0/extra_c00_flop_0

``doc/scan_map.tsv`` was left as it is.

Spare map
---------

``make handoff-spares`` writes each level's map from the same run of the
check, and none for a level that misses an item. It wrote no map on the
first plans. On a copy of the lane plan whose first line gave ``D_um 18.0``
it passed and wrote 1,950 rows, to show the format::

    # Spare cells of spf_lane, generated by scripts/check_spares.py (make handoff-spares) from build/spares/lane/flow/results/asap7/spf_lane/base/6_final.def; do not edit
    name	cell	cluster	kind	x_um	y_um	orientation	level
    spare_c00_and2_0	AND2x2_ASAP7_75t_R	c00	and2	18.846	16.200	N	lane

The maps of the final plans come with the hand-off of release 1.3.

Not checked
-----------

* The focus patterns come from ``flow/spares/spares.mk`` through make, so a
  direct run without ``--focus`` checks D alone and says so.
* The overlap search ignores placement blockages and halos, and the routing
  item checks layers alone, not spacing or shorts.
* A spare that a later change uses will fail the tie net and output items,
  which know no used spares.
