Runs eco1-01 to eco1-12: functional ECO 1 on the routed top
============================================================

Functional ECO 1 makes a ``READ_STATUS`` with ``clear`` at 1 restart the
two error counters (review row C13, specification, Functional ECOs). The RTL
change is ``eco/01_status_clear/rtl.patch``. It adds no flip-flop: the
collector keeps the read's clear in ``readback_clear``, which so far held 0
for a status read, and the two counters take ``status_clear`` as a
synchronous clear. The patched top synthesizes to 32,775 cells against the
frozen top's 32,777, with the same 10,730 registers by name.

All twelve runs start from the routed and filled database of the frozen top
(run top-44's layout, rebuilt from commit f9471f0 in the build folder of
this session), synthesize the patched RTL with the frozen top's options,
and differ only in how the change is taken in. They were made on the
working tree that became commits df74034 and e2c7d05, and run eco1-12 is
that of those commits.

Finding the change
------------------

``scripts/eco_cones.py`` compares the patched synthesis with the routed
netlist register by register. Every register, memory and lane output, port
and clock gate output is a leaf, matched by name, and each net gets a word
of 24,576 random bits computed through the cells' Liberty functions. The
counters' clear rests on ``readback_push``, the AND of nine leaves that is
rarely 1 in random words, so the words alone found only 2 of the 34 changed
registers at 512 bits and 18 at 24,576. The registers that the patch
reaches are therefore listed with it (``eco/01_status_clear/sinks.txt``),
and the sign-off equivalence and RTL checks of the result show that no
other register changed. A net of the routed top is reused only where it
depends on the same leaves as the new net, at most 20, and agrees with it
over every assignment of them.

The synthesized cones of the 34 registers hold 171 cells and 240 nets.

Taking it in
------------

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 16 14

   * - Run
     - Change
     - Setup WNS after (ps)
     - TNS after (ps)
     - Cells added
   * - eco1-01
     - Whole cones copied in (95 cells, 113 removed), each cell at the middle of its neighbours, no repair
     - -1,274
     - -26,825
     - 95
   * - eco1-02
     - Repair of the new cells only, frozen cells held, frozen nets left free: the design repair buffered 369 nets of the frozen top and broke 5,117 endpoints
     - -355
     - -976,630
     - 1,075
   * - eco1-03
     - Frozen nets held too
     - -351
     - -8,168
     - 227
   * - eco1-04
     - Each cell beside the registers that its cone feeds
     - -786
     - -11,158
     - 314
   * - eco1-05
     - One cone for each register vector, so no new gate serves registers 200 um apart
     - -287
     - -4,574
     - 323
   * - eco1-06, eco1-07
     - Router settings for the repair (area weight, every buffer allowed)
     - -474, -364
     - -7,298, -5,764
     - 324, 323
   * - eco1-08
     - Each counter bit patched at its old next state by one AND gate with the clear term, the old cone and wires kept
     - -8.9 on the changed paths
     - -30.0 on the changed paths
     - 101
   * - eco1-09, eco1-10
     - Threshold swaps on the short changed paths with the frozen cells unlocked: the repair's legalizing moved 8 frozen buffers, and the script stopped
     - stopped
     - stopped
     - 101
   * - eco1-11
     - Frozen cells locked during every repair: nothing moved, but the repair made no swap
     - -8.8 on the changed paths
     - -28.7 on the changed paths
     - 102
   * - eco1-12
     - Each cell on a changed path short of 0 ps swapped to SLVT by script, in place
     - +13.1 on the changed paths
     - 0 on the changed paths
     - 102

Slacks are the router's, with its own extraction and the functional
constraints. In every run the frozen top shows one path at -31.2 ps there,
``rst_n`` to ``s_axis_tready``, which sign-off times at +21.3 ps in every
release; it is not counted above.

Runs eco1-01 to eco1-07 lost because the counters' cones in the patched
synthesis mix three sources that lie far apart: the command decode at the
ingress (x = 8 um), the counter registers of ``u_cmd_decode`` (x = 336 um)
and the readback state in the collector (x = 270 um). Copied whole, these
cones repeat on new cells and wires what the frozen top's own repair had
already closed, and the repair strung small buffers along the new 330 um
wires. Patched at the register, the old next state keeps its cells, wires
and slack, and only the clear term, 12 leaves of the collector and the
reset register, is built new.

The result (run eco1-12)
------------------------

The ECO stage (``make eco1``, ``flow/eco1``) runs in about two minutes on
eight threads, followed by the frozen top's own final stage (final report,
the added M8 and M9 straps and the GDS merge).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - registers whose next state changed
     - 34 (16 ``malformed_slots``, 16 ``rejected_commands``, ``read_clear``, ``readback_clear``)
   * - flip-flops added
     - 0, so no chain changed (12 top chains of 894 or 895, 76 in all)
   * - cells added
     - 102: 46 of the changed cones (35 AND2, 5 INV, 2 OR3, AND3, AND5, AO32, AO221) and 56 repair buffers
   * - cells removed
     - 11, the old next-state logic of ``read_clear`` and ``readback_clear`` and its buffers
   * - cells resized
     - 29, all LVT to SLVT in place on the changed paths
   * - cells moved
     - 0
   * - nets rerouted
     - 211
   * - layers changed
     - M1 to M7 and their vias (186, 207, 205, 106, 68, 50 and 31 nets on M1 to M7). M8, M9 and the supply grid are unchanged
   * - fill and tap cells
     - 255 filler cells added, 227 removed, 122 of another width, where the new cells stand

The sign-off command's frozen check counts the same figures (cells added
102, removed 11, resized 29, moved 0, nets rerouted 211) and passes with the
11 removed cells listed under ``except``. Its goals hold the ECO to the size
of the synthesized cones: at most 171 cells added, 0 moved and 240 nets
rerouted.

A metal-only version
--------------------

The layout has no spare cells, so the change could not have been made in
metal alone. A metal-only version would have needed, placed and tied off
before tape-out: 32 AND2 gates beside the counter registers of
``u_cmd_decode`` and ``u_ingress``, about ten gates of the kinds above
(AND3, AND5, AO32, AO221, OR3, INV) for the clear term and the two control
registers beside the collector, and about 56 buffers along the routes from
the collector to both counters. The 29 threshold swaps change the base
layers and would not be available, so the changed paths would have kept
about 9 ps less slack than in run eco1-12, and the 8.9 ps miss of run
eco1-08 would have had to be closed with spare buffers alone.

Checks on the way
-----------------

The ECO script stops when any frozen cell has moved. Run eco1-09 was seen
to stop so (``eco: 8 cells of the frozen top moved``) after the repair's
own legalizing had pushed 8 frozen buffers aside. ``eco_cones.py`` stops
when a register of the new netlist is missing in the layout, when a net
has no driver, or when an output port changed.

Sign-off
--------

The sign-off command at ``spf_top_eco1`` on the layout of run eco1-12 gave
SIGNOFF FAIL on the drop alone, before the ECO top's ``tool:`` row for the
drop was written; every other check passed, the frozen check and the goals
among them, with setup +21.3 ps at SS and hold +8.2 ps at FF, as the frozen
top. Run eco1-13, the clean build of release 1.2, made the same layout byte
for byte and gave SIGNOFF OPEN on the drop alone (run record
release-1.2-clean-build).

Not run: a second placement of the new cells by the placer itself, which
was not needed.
