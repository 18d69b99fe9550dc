Top runs 18 to 22: trials after run 17
======================================

Each run below started from the settings of run 17 and changed one thing.
Figures are from the flow's logs (estimates at the tree; extracted wires in
the ECO after detailed routing, flow mode, slow corner) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Outcome
   * - 18
     - ECO after detailed routing on extracted wires: output clock gates
       moved one or two tree levels up while their registers lay more than
       15 ps after the mean, then setup and hold repair.
     - Registers of the gates within 20 ps of the mean (from +34 to +66 ps),
       but setup before the ECO's repair went from -48 to -104 ps on the lane
       to collector paths, and to -56 ps after it, with 2,213 hold buffers.
       Dropped: the gates stay.
   * - 19
     - ECO with the flow's design repair (slew and capacitance) on extracted
       wires; port buffers kept through every repair.
     - The design repair buffered 315 "long wires" with chains of small and
       weak buffers (the barred cell list was not in force in that step):
       setup -245 ps after the ECO. Dropped; the ECO now strengthens only
       the drivers of nets whose slew is over 300 ps, with the barred list
       applied.
   * - 20
     - ECO: slow drivers, setup and hold repair, SLVT swap back.
     - Flow mode -36.9 ps before the ECO, -32.2 ps after it, hold +4.3 ps;
       11.4% SLVT. Scratch timing of the routed top in func: -35.5 ps SS
       (330 endpoints, 262 of them on the swap bus to the north lanes),
       hold +3.5 ps FF.
   * - 21
     - Swap bus clock gate moved up the tree in the ECO when its registers lie
       late.
     - Its 1,310 registers lie +5.2 ps from the mean, so the gate stayed;
       results as run 20. The late launch of the failing bits comes from
       the spread inside the gated subtree, not from the gate.
   * - 22
     - Placement regions: swap bus registers in the middle half of the
       spine, the slot registers of the east lanes between the tuple pins and
       those lanes.
     - At the tree -374.6 ps (``rst_q`` to ``u_bist_seq.bist_mode``), SLVT
       27.5%, and global routing stopped with GRT-0116. The regions took
       1,536 registers away from the staging macros that load them and
       crowded the middle of the spine. Dropped.

The swap bus bits are loaded from the staging macro of their column, which
stands under the west or the east lane column, and feed the same pin of all
four lanes. The register beside its macro is then 13 um from one pair of
lane pins and about 270 um from the other (run 17). The cure that these
trials point to is a second copy of each swap bus register for the other
half of the die, loaded from the same read data (the macro read path has
room for the extra wire), and likewise copies of the east lanes' slot
registers, kept apart through synthesis. Neither adds a cycle. It is an RTL
change after the freeze, not made, and is listed in ``signoff/pending``.
