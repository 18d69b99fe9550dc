Run eco2-02: the spare check with used spares
=============================================

Functional ECO 2 is made in metal on the spared top of release 1.3. The
check was written on its first structure, which connects 17 spares of 13
clusters (run record eco2-03); the final structure connects 14 of 11, and
the last section gives its result. The spare check of release 1.3 knows no
used spare, so on the ECO 2 top it failed every input and output of those
17 cells::

    check_spares: top: inputs on their own tie net: FAIL, 36 misses
    check_spares: top: outputs free: FAIL, 17 misses
    check_spares: FAIL top, 2 checks missed: inputs on their own tie net, outputs free (...)

``scripts/check_spares.py`` now takes the change's table of used spares
with ``--used``. The table is written by the change's mapping stage as
``build/eco2/map/used.tsv``, one row a spare with its kind, cluster, the net
that its output Y drives and the nets of its inputs in the kind's pin order.
Without ``--used`` the check runs as before.

Checking a changed top
----------------------

You check the ECO 2 top with ``make check-spares-eco2``. It runs the top's
check on the final DEF of the ECO 2 layout, with the top's plan, focus
patterns, LEFs and highest tie layer (M7), and with ``--used`` on the used
table. ``SPARES_CHECK_ECO2_DEF`` and ``SPARES_CHECK_ECO2_USED`` point it at
another DEF or table. ``make check-spares`` and ``make check-spares-top``
take a table through ``SPARES_CHECK_TOP_USED``, which is empty by default.

With a used table the items of the earlier check stay, and these change or
are added:

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - used table
     - every row names a planned spare, once, with its planned kind and
       cluster, a kind that has a pin order (no flip-flop or tie cell), as
       many input nets as the kind has inputs, no tie net, and an output net
       that no other row drives
   * - used spares
     - each used spare's Y is on exactly the net of the table, which holds
       other pins and no other cell output, and each input is on exactly
       its listed net, which is no tie net and is driven by a cell output
       or a port
   * - inputs on their own tie net
     - every input of every unused spare is on its cluster's tie net alone
   * - tie nets
     - as before, and the tie net of a cluster with used spares holds
       exactly the unused spares' inputs and the TIELO's L
   * - outputs free
     - every unused output is free, except that a cluster's TIEHI may drive
       a net that the table gives as an input of a spare of the same
       cluster, as long as no other output or port is on that net

The counts by kind, master and cluster, the names, reach, focus cover,
legal sites and tie net routing are checked as before, the used spares
included. The routing item keeps its rule: every ``spare_CLUSTER_low`` net
on M1 up to the level's highest tie layer.

After the items the check prints the remaining spares by kind and for each
cluster that lost spares. Tie cells are left out of these counts, because a
change takes no TIELO and shares the TIEHI.

Hand-off
--------

With ``HANDOFF_SPARES_TOP_USED`` set to a used table, ``make handoff-spares``
writes the top's map with two more columns, ``used`` (``yes`` or ``no``) and
``drives`` (the net, or ``-`` for an unused spare), and names the table in
the map's first line. Beside it, ``spf_top_spare_remaining.tsv`` gives the
remaining spares of each cluster, one column a kind and a ``total``. Both
are written only when every item passes. With the variable empty the target
runs as before.

Results
-------

On the ECO 2 top, ``make check-spares-eco2`` passed in 3.5 s::

    check_spares: top: used table: ok, 17 spares of 13 clusters, each in the plan once with its kind
    check_spares: top: used spare_c276_or3_0 drives eco2_any_19_21 (1 other pin) from net113 net125 net136
    check_spares: top: used spare_c287_and2_2 drives eco2_header_ok (2 other pins) from eco2_bits_far eco2_clear_ok
    check_spares: top: used spares: ok, 17 spares, each driving its own net with other pins on it, 36 inputs on the nets of the table, none on a tie net
    check_spares: top: inputs on their own tie net: ok, 17664 input pins of 8833 unused spares
    check_spares: top: tie nets: ok, 354 nets, each driven by its own TIELO and holding its own cluster alone, the 13 tie nets of clusters with used spares holding exactly their unused inputs
    check_spares: top: outputs free: ok, 8479 outputs of unused spares on no net or alone on their net, none on a functional net, 0 TIEHI outputs on nets of the used table
    check_spares: top: tie net routing: ok, 354 tie nets routed on M1 to M7 alone
    check_spares: PASS top, 8850 spares in 354 clusters as planned, 17 used as the table gives, the others tied and free, all legally placed (...)

ECO 2 drives no net from a TIEHI. The remaining spares by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Planned
     - Used
     - Remaining
   * - or3
     - 354
     - 4
     - 350
   * - nor2
     - 708
     - 3
     - 705
   * - nand2, inv, and2, or2
     - 708, 708, 1,416, 354
     - 2 each
     - 706, 706, 1,414, 352
   * - aoi21, buf4
     - 354, 708
     - 1 each
     - 353, 707
   * - oai21, and3, mux2, xor2, buf2, flop
     - 354, 354, 354, 354, 708, 708
     - 0
     - as planned
   * - All but tie cells
     - 8,142
     - 17
     - 8,125

Cluster c276 lost three spares (or3 and two nor2), c100 and c270 two each,
and ten more clusters one each. The other 341 clusters keep all 23 gates
and flip-flops. The hand-off target, run into a scratch folder with the
ECO 2 DEF and table, wrote the map with 17 rows marked ``yes`` and the
remaining table with 354 cluster rows, such as::

    # Spare cells of spf_top, generated by scripts/check_spares.py (make handoff-spares) from build/eco2/flow/results/asap7/spf_top/base/6_final.def and build/eco2/map/used.tsv; do not edit
    name	cell	cluster	kind	x_um	y_um	orientation	level	used	drives
    spare_c100_and2_0	AND2x2_ASAP7_75t_R	c100	and2	24.840	219.240	N	top	yes	eco2_bits_ok

    cluster	nand2	nor2	inv	aoi21	oai21	and2	and3	or2	or3	mux2	xor2	buf2	buf4	flop	total
    c276	2	0	2	1	1	4	1	1	0	1	1	2	2	2	20

The first eight columns of that map equal the release 1.3 map of the top
row for row.

The spared levels of release 1.3 were checked again with
``make check-spares``. Both passed, and the 1,948 lines printed equal, line
for line, those of the check before this change on the same DEFs.
``make handoff-spares`` with the hand-off folder moved to a scratch folder
wrote both maps byte for byte as the release 1.3 hand-off holds them, and
no remaining table.

Seen to fail
------------

Four copies of the ECO 2 DEF and two copies of the used table were made in
a scratch folder, one defect each, and each was checked with the same
target::

    base=build/eco2/flow/results/asap7/spf_top/base/6_final.def
    used=build/eco2/map/used.tsv
    out=$SCRATCH/broken
    sed 's/^    - eco2_any_19_21 ( spare_c276_or3_0 Y ) /    - eco2_any_19_21 /' $base > $out/output_cut.def
    sed -e 's/^\(    - net454 .*\) ( spare_c273_aoi21_0 A1 )/\1/' \
        -e 's/^    - spare_c273_low /    - spare_c273_low ( spare_c273_aoi21_0 A1 ) /' $base > $out/input_on_tie.def
    sed 's/^\(    - spare_c276_low\) ( spare_c276_nand2_0 A )/\1/' $base > $out/unused_off_tie.def
    sed 's/^    - eco2_bits_ok ( spare_c100_and2_0 Y )/& ( spare_c100_tiehi H )/' $base > $out/tiehi_unnamed.def
    { cat $used; printf 'spare_c270_inv_0\tinv\tc270\textra\teco2_extra\tnet564\t4.6\n'; } > $out/used_twice.tsv
    sed 's/^spare_c272_or2_0\tor2\t/spare_c272_or2_0\tand2\t/' $used > $out/wrong_kind.tsv
    make check-spares-eco2 SPARES_CHECK_ECO2_DEF=$out/NAME.def          # the DEF copies
    make check-spares-eco2 SPARES_CHECK_ECO2_USED=$out/NAME.tsv         # the table copies

Every run failed, with these lines and no other miss:

.. list-table::
   :header-rows: 1

   * - Copy
     - Defect
     - Lines of the defect
   * - ``output_cut``
     - Y of the used ``spare_c276_or3_0`` taken off ``eco2_any_19_21``
     - ``used spares: MISS spare_c276_or3_0/Y drives no net, not
       eco2_any_19_21`` and ``MISS spare_c276_nor2_0/A is on eco2_any_19_21,
       which nothing drives``
   * - ``input_on_tie``
     - A1 of the used ``spare_c273_aoi21_0`` moved from ``net454`` back to
       ``spare_c273_low``
     - ``used spares: MISS spare_c273_aoi21_0/A1 is on tie net
       spare_c273_low, the table gives net454`` and ``tie nets: MISS
       spare_c273_low holds spare_c273_aoi21_0/A1 of a used spare``
   * - ``unused_off_tie``
     - A of the unused ``spare_c276_nand2_0`` cut from ``spare_c276_low``
     - ``inputs on their own tie net: MISS spare_c276_nand2_0/A is on no
       net, not spare_c276_low`` and ``tie nets: MISS spare_c276_low lacks
       spare_c276_nand2_0/A``
   * - ``used_twice``
     - a second row for ``spare_c270_inv_0``
     - ``used table: MISS line 20: spare_c270_inv_0 is used twice, first on
       line 16``
   * - ``wrong_kind``
     - ``spare_c272_or2_0`` listed as and2
     - ``used table: MISS line 19: spare_c272_or2_0 is planned as or2, the
       table gives and2``
   * - ``tiehi_unnamed``
     - H of ``spare_c100_tiehi`` added to ``eco2_bits_ok``, which the table
       gives as an input of a c113 spare alone
     - ``outputs free: MISS spare_c100_tiehi/H is on eco2_bits_ok with 2
       other pins`` and ``used spares: MISS eco2_bits_ok is driven by
       spare_c100_and2_0/Y, spare_c100_tiehi/H``

Two more copies tried the TIEHI rule. H of ``spare_c276_tiehi`` added to
``net113``, which the table gives as an input of ``spare_c276_or3_0`` and
which ``input125`` already drives, failed with
``outputs free: MISS spare_c276_tiehi/H drives net113, which input125/Y
drives too``. A copy in which input C of ``spare_c276_or3_0`` moved from
``net136`` to a new net ``eco2_c276_high`` driven by ``spare_c276_tiehi``,
with the table changed to match, passed. A table with a wrong header and a
missing table each ended the run with ``FAIL top, the check could not
run``.

Not checked
-----------

* The check reads connections only. That the 17 gates make the changed
  logic is shown by the mapping stage, which compares the patched netlist
  with the changed synthesis at every sink.
* The nets of the used spares and any tie-high net are not held to the tie
  layers, and no net is checked for spacing or shorts.
* Port directions are not read, so a net with a port counts as driven, and
  a port on a used spare's output net is not taken for a second driver.
* A change that uses a spare flip-flop cannot be checked yet, because the
  used table has no pin order for it and fails such a row.
* The check fails a used spare with an input left on the tie net, and the
  integration guide's metal-only procedure now says so.
* ``make handoff-spares`` without a used table leaves a remaining table of
  an earlier run in place.

The final structure
-------------------

On the final ECO 2 top (run top-eco2-02), ``make check-spares-eco2``, run by
``make eco2-checks``, passed::

    check_spares: PASS top, 8850 spares in 354 clusters as planned, 14 used as the table gives, the others tied and free, all legally placed (/work/main/build/eco2/flow/results/asap7/spf_top/base/6_final.def)

The 14 used spares are six OR3, three OR2, an AND2, an AOI21, a NAND2, a
NOR2 and a BUFx4, in 11 clusters, and ``make handoff`` marked
them in the top's map (run record handoff-05).
