Run eco2-03: functional ECO 2 in metal only on the spared top
=============================================================

Functional ECO 2 rejects a command beat with a header bit set that its
opcode does not allow (*Pauraque-SPF interface*, Command beats; review row
C16). Its RTL patch takes such a beat into the ingress with opcode bit 7
set, so that the stop decode does not stop for it and the decoder rejects
and counts it as an unknown opcode (run record eco2-01 for the bench). This
record covers the layout: the change made on the routed spared top of
release 1.3 (run top-spares-02) with its spare cells and metal alone, by
``flow/eco2``. It ran on the working tree of commits 3e21d6e to 2c668df.
Run top-eco2-01 is the whole sign-off of the first layout of the second
structure, and run top-eco2-02 that of the development build on the tree of
commit 2c668df, with the route in rounds and the bench of run record
eco2-01; the figures below are run top-eco2-02's.

Finding the change
------------------

The patched RTL, synthesized with the options of ECO 1, keeps the 10,730
registers of the spared top by name. ``scripts/eco_spares.py`` gives every
register, memory and lane output, port and clock gate output a word of
24,576 random bits, computes every net through the cells' Liberty functions
in both netlists, and compares the 29,096 sinks (register and macro inputs,
output ports; scan outputs and the lane scan inputs left out). Three sinks
differ from the spared top: the D pins of ``u_ingress.slot_code[7]``,
``u_ingress.stopped_q`` and ``u_ingress.tready_q``. These are the sinks that
the change lists, and the script fails on any other. Header bits set are
common in random words, so the words tell these cones apart without a list
of sinks, unlike ECO 1's rare conditions (run records eco1-01 to eco1-12).

The change as spare gates
-------------------------

The change is written by hand as gates of the spare kinds in
``eco/02_header_bits/patch.tsv``, each input a net of the spared top named
by its port's input buffer or by a pin, and two pins that leave their nets
for the change's. The script places each gate at the middle of what it
connects to, or at the cell that it drives where it drives a moved pin,
takes the nearest free spare of its kind, checks that each spare input is
still on its tie net and its output free, applies the change to the spared
top's netlist and compares all 29,096 sinks with the patched RTL's
synthesis. All agree, and the routed result is proved equal to the patched
RTL (below).

The synthesized design decodes the barred header in the stop logic. In the
routed top the stop decode lies beside opcode bits 0 to 7 at the west edge
(x 5 to 45 um, y 143 to 165 um), while the input buffers of header bits 19
to 31 stand 80 um north (y 240 to 247 um). Two versions were laid out:

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 10 22

   * - Version
     - Structure
     - Spares
     - Nets
     - Setup at ``tready_q``, SS (router's timer)
   * - 1
     - AND tree of the inverted header bits near the ports, a buffer, the
       clear term, and the result ORed into opcode bit 7 on its way to the
       slot register and to the stop decode's OR5 (six levels)
     - 17
     - 50
     - -246 ps
   * - 2
     - the header bits ORed in three levels and ORed into B2 of the stop
       decode's OA33, the NAND of ``s_axis_tuser`` and the accept (a
       stopping command is accepted only with B2 low); bit 7's slot register
       takes the load of a barred beat ORed into its D. A gate that drives a
       moved pin stands at that pin's cell
     - 14
     - 45
     - -182 ps

Version 2 is the change. Each spare gate takes 84 to 97 ps at SS on this
path with its wire (RVT, drive 1; the buffer is ``BUFx4``):

::

    0.7017 v input external delay
    0.7558 v input240/Y (BUFx2_ASAP7_75t_R)
    0.8482 v spare_c279_or3_0/Y (OR3x1_ASAP7_75t_R)
    0.9448 v spare_c113_or3_0/Y (OR3x1_ASAP7_75t_R)
    1.0287 v spare_c287_buf4_1/Y (BUFx4_ASAP7_75t_R)
    1.1125 v spare_c269_or3_0/Y (OR3x1_ASAP7_75t_R)
    1.1631 v _55533_/Y (OA33x2_ASAP7_75t_L)
    1.2131 v u_ingress.tready_q$_SDFF_PP0_/D
    1.0421   data required time
   -0.1709   slack (VIOLATED)

The opcode path through the same OA33 reaches its B3 at 0.836 ns with 103
ps to spare, so a header bit has about 220 ps from the port to B2, of which
its input buffer takes 50. Three levels of these spares and the buffer for
the 80 um take about 360 ps. No version with the spares can meet it: the
OR of twelve header bits alone needs two levels of OR3, and one level with
its wire costs 84 to 105 ps. Swapped to their SLVT twins of the same
footprint in the static timer (a change of the implant masks, so a base
layer change), the 17 spares of version 1 gave -100 ps. The patched RTL
as synthesized reaches ``tready_q`` from a header bit in an OR5, an AO221
and the OA33 (76 ps later than from opcode bit 7, before wires): a base
layer change would place those cells by the ports in fast cells, at the
cost of every mask and a new placement of the changed cells.

Routing with every other wire held
----------------------------------

``flow/eco2/connect.tcl`` connects the spares on the spared top's filled
database and takes the wires off the changed nets. ``flow/eco2/route.tcl``
reads that DEF into a scratch database, makes each of the 74,270 other nets
special with its 1,439,275 wires and vias as fixed special shapes (about a
second), and routes the 45 changed nets on M2 to M4 with the router's global
and detailed routes (0.3 and 5.7 seconds on eight threads). The router's
violation report of the scratch run lists 77,934 violations, all between the
held shapes (min area, corner spacing and end-of-line spacing of the
converted wires, which the real wires do not have); ``scripts/def_splice.py``
fails if one names a changed net, and none did. The changed nets' wiring is
spliced into the connected DEF, whose other nets stay byte for byte, the
result becomes the filled database, and the stock final stage writes the
netlist, parasitics and GDS.

The 45 rerouted nets are the change's 14 new nets, the 20 nets whose pins
it changes (twelve header-bit taps, the clear bit, opcode bits 4 to 6,
``s_axis_tuser``'s buffered net, the inverted load enable of bit 7's slot
register, and the two nets that lost the moved pins) and the tie nets of the
11 clusters whose spares it uses. The goal ``nets_rerouted`` is at most 45.

Masks
-----

``make eco2-layers`` compares the final DEF with the spared top's:

::

    def_layers: nets M1                                 45 nets differ
    def_layers: nets M2                                 45 nets differ
    def_layers: nets M3                                 45 nets differ
    def_layers: nets M4                                 39 nets differ
    def_layers: nets VIA12                              45 nets differ
    def_layers: nets VIA23                              45 nets differ
    def_layers: nets VIA34                              39 nets differ
    def_layers: components added: 0 cells, 0 fill or tap cells
    def_layers: components moved: 0 cells, 0 fill or tap cells

The change alters M1, V1, M2, V2, M3, V3 and M4: the new wires lie on M2 to
M4 with their vias, whose landing pads are on M1 (VIA12 holds M1, V1 and
M2). M4 changes because the 11 tie nets that the change cuts, like 304 of
the top's 354, were routed up to M4 by the spare stage, and a cut tie net is
routed again. Every tap was chosen with its wiring on M4 or below: header
bits 28, 29 and 31 are taken after their first hold buffer, because the
nets from their input buffers reach M5 and M6, and the stop decode is
entered at B2, whose net stays on M3, rather than at B3, whose net reaches
M7. V4 to V9, M5 to M9 and Pad, and every base layer, are unchanged: the
sign-off frozen check keeps ``base_layers`` and lists those layers under
``layers``, and ``make handoff`` writes the list of masks.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - sign-off frozen check (ports, pins, pin order, outline, placement,
       clock tree, base layers, V4 to Pad)
     - 19 of 19 items pass; 0 cells added, removed, resized or moved, 45
       nets rerouted
   * - sign-off equivalence with the patched synthesis, and RTL check
     - pass
   * - equivalence of the routed netlist with the patched RTL
       (``make equiv-eco2``)
     - EQUIVALENT, lanes compared at their pins
   * - sign-off setup at SS, func and bist
     - -170.9 ps at ``tready_q``, -164.5 ps at ``stopped_q``, -156.4 ps at
       ``slot_code[7]``, all from ``s_axis_tdata[30]``; 3 endpoints
   * - worst paths through the new nets, setup at FF
     - +125.1 ps at ``tready_q``, +130.2 ps, +146.0 ps
   * - worst paths through the new nets, hold at SS and FF
     - +61.0 and +13.6 ps at ``slot_code[7]``, the nearest; the design's
       worst hold stays +8.2 ps at FF
   * - spare check with the used spares (``make check-spares-eco2``)
     - pass, 14 used, every other spare tied and free (run record eco2-02)
   * - scan shift of all 76 chains, scan capture
     - pass; 64 captures, 1,549 of 1,549 clock gates opened and closed,
       62,778 flip-flops with no mismatch against the patched synthesis

The setup miss stands in ``signoff/pending`` with this record as its
evidence; the change was not moved into the base layers.

The project's scripts of the stage, seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - What the script printed
   * - ``scripts/eco_spares.py``, the patch without the move of
       ``slot_code[7]``'s D
     - ``1 sinks of the patched layout differ from the new netlist, such as ['u_ingress.slot_code[7]$_DFFE_PP_/D']``
   * - ``scripts/eco_spares.py``, the patch listing only two of the three
       sinks
     - ``the change reaches sinks that the patch does not list: u_ingress.slot_code[7]$_DFFE_PP_/D``
   * - ``scripts/def_splice.py``, a violation report naming a changed net
     - ``the changed nets are not routed clean``
   * - ``scripts/def_splice.py``, a routed DEF without one changed net's
       statement
     - stops at the first line that it cannot read
   * - ``scripts/eco_drc.py``, the first round's check
     - three violations on ``eco2_any_26_30``, blockages added, exit 3
   * - ``scripts/handoff/mask_list.py``, a comparison with one cell moved,
       and one without its component lines
     - ``1 cells differ, so the change is not metal-only``; ``no component comparison``
   * - ``scripts/block_picture.py --mark-listed``, a table naming a cell
       that the layout lacks
     - ``1 cells of ... are not in ...``

One bad input passed: with the first two inputs of the clear term's AOI21
swapped (bits 4 and 6 of the opcode), all 29,096 sinks still agreed. The
two forms differ only when bit 4 is set and bits 5 and 6 are clear, the
clear bit and ``s_axis_tuser`` are set, every header bit is clear and the
opcode's other bits sit in the stop set, which the random words hardly ever
give. The word comparison is therefore a screen; the sign-off equivalence
check and ``make equiv-eco2``, which prove the routed netlist, decide.

Not done: a third version with the gates' places set by hand, which could
win some of the 30 to 40 ps that the longest wires cost but not the 170 ps
missed; timing of the change with the lanes flat is in ``make eco2-checks``.
