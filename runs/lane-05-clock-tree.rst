Lane run 05: clock tree and the macro clock pins
================================================

The lane was started again from the floorplan with the changed lane
constraints, in which the flow mode holds test_mode at 1. Synthesis of the
same RTL with the new constraints gave the same netlist, byte for byte, so
the outline of run 04 was kept. The test_mode to scan_out feed-through no
longer appears among the failing paths. After placement the worst path runs
from scan_en to a scan enable pin.

The clock tree is built from a leaf of at most 30 sinks within 20 um, with
``BUFx4f`` to ``BUFx12f`` in LVT, and with clock wires estimated on M5. Timing
repair is left to the hook after the tree, which reads the lane constraints
again with the tree built and repairs setup and hold at both corners with a
hold margin of 10 ps.

Macro clock pins
----------------

Three ways of clocking the twelve macros were tried on the same placement.

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Macro clock latency, slow
     - Hold ends under 10 ps, fast (macro pins)
     - Hold buffers after the tree
   * - taken off before the tree, then hung on the leaf of the read register
     - 320 ps
     - 3,112 in all
     - 6,784
   * - taken off, then fed by a buffer of their own beside the pin
     - 301 ps
     - 2,496 (664)
     - not repaired
   * - left on the clock net
     - within the registers' 217 to 248 ps
     - 1,800 (41, none failing)
     - 3,020

The fakeram clock pin sits at the top corner of the macro, 42 or 84 um from
the read pins, and loads 25 fF. Hung on a register leaf, it slowed the whole
leaf and arrived about 100 ps after the registers at the slow corner, so every
address and data pin then needed padding for the 50 ps hold of the macro. A
buffer of its own beside the pin did not help, most likely because the net
that feeds it then runs the same distance. The tree builder balances the macro clock pins
with the registers when they stay on the clock net, and the tree then spanned
218.5 to 236.3 ps at the slow corner (the tool's own lines are kept in
``tools/logs/lane-runs.txt``). The macros therefore stay on the clock net, and the hook before the tree only
sets the clock wire estimate. The hold ends that remain are the input ports
(a minimum input delay of 0 against the mean clock arrival) and scan hops.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree and repair
   * - setup WNS / TNS, slow
     - -17.9 / -533 ps (ideal clock)
     - +22.9 ps / 0
   * - hold WNS, fast
     - not timed
     - +10.0 ps
   * - clock buffers, levels
     -
     - 999, 7
   * - clock latency at the registers, slow (tree report)
     -
     - 226.7 to 243.6 ps, skew 16.9 ps
   * - mean clock arrival at the registers, slow / fast
     -
     - 224.9 / 130.1 ps
   * - largest clock slew at a register
     -
     - 37.9 ps

These are the figures of the layout that was routed (run 07). Before the
repair the worst setup path was scan_en into the test enable of a bounds
clock gate (-126 ps), because the gates sit high in the tree and the port
budget gives scan_en half the period. The repair built that part of the
scan_en tree faster.

Not checked: the second way above was only timed, not repaired or routed.
