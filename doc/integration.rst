Pauraque-SPF integration guide
==============================

Pauraque-SPF is a predicate filter for ASAP7. It compares four tuples a
cycle against up to 64 range queries at 1.35 GHz (period 0.740 ns), takes
tuple and command beats on a 512-bit AXI4-Stream input and returns one
256-bit match beat for every tuple beat. You receive it as one hard block,
``spf_top``, which holds four hardened ``spf_lane`` instances, 61 memories
with BIST collars and 76 scan chains. The port behaviour is given in
*Pauraque-SPF interface* and the construction in *Pauraque-SPF
specification*. Each figure in this guide names the run that measured it,
and *Runs* lists every run with its record.

Release 1.6
-----------

Release 1.6 hands over the layouts and views of release 1.5 byte for byte:
the GDS, netlists, SPEF, LEF and Liberty views of both levels and the masks
are unchanged. Its constraints change for scan test. Until release 1.5 every
mode held ``scan_en`` by case analysis, so no mode timed it, although its
budget was given. The ``capture`` mode of both levels now leaves ``scan_en``
free and times it from its port, with 4,000 ps of the 10 ns shift period
outside the block, to the scan enable of every scan flip-flop and the test
enable of every clock gate, for setup and hold (see Port budgets and Scan).
Drive ``scan_en`` within that budget. ``test_mode`` is static: set it before
a test and hold it through the test; every mode holds it and none times it.
The stand-alone SDC of the capture mode of each level
(``sdc/NAME_capture.sdc``) changes with it.

No path from ``scan_en`` misses. At sign-off its 10,747 pins at the top keep
+4,089.4 ps of setup at SS and +54.6 ps of hold at FF (run top-eco2-13), the
13,396 of each lane +4,083.0 ps and +12.7 ps (run lane-spares-07), and flat
timing of the top with its four lanes +4,088.0 ps and +61.2 ps over all
64,327 (run record scan-01). Every other sign-off figure is that of release
1.5.

Release 1.5
-----------

Release 1.5 hands over the spared top of release 1.3 with functional ECO 2
made in metal alone, and the spared lane of release 1.3 unchanged. For you
it changes one thing in function: a command beat with any of bits 31 to 19
of ``s_axis_tdata`` set, but for ``clear`` (bit 24) on ``READ_COUNTERS`` and
``READ_STATUS``, is barred. It is rejected with no effect of any kind and
counted in ``rejected_commands``, and one with a stopping opcode holds
``s_axis_tready`` low for exactly two cycles (*Pauraque-SPF interface*,
Command beats). A driver that leaves stray data in those bits, which release
1.3 ignored, must clear them.

The ECO moved, added, removed and resized no cell, filler and decap
included. It connects 47 spare cells of 21 clusters of the top, five of them
flip-flops, and reroutes 104 nets, and it changes the masks M1 to M6 and V1
to V5 alone: the base layers, V6 to V9, M7 to M9 and Pad are those of release
1.3 (run top-eco2-12, run record eco2-05). The pins, LEF outline, bumps and
supply grid are unchanged, and the clock trees gain only the five
flip-flops, each on the leaf net of the registers beside it. The hand-off
lists each routing and cut mask as changed or not in
``masks/spf_top_masks.tsv``, and the top's spare map marks each used spare
with the net that it drives, with the remaining spares counted by cluster
and kind in ``spares/spf_top_spare_remaining.tsv``. The five flip-flops are
on no scan chain (see Known limitations).

The top signs off apart from the static drop, whose sign-off analysis
cannot serve a top with hardened lanes (see Supply drop): setup +21.3 ps and
hold +8.2 ps, as in release 1.3, with the paths through the change at
+32.7 ps setup at SS and +8.5 ps hold at FF.

Release 1.4 made ECO 2 with a rule under which a barred command did not stop
the ingress. That put the header check on the port path to the stop decode,
which missed setup at SS by 171 ps, and release 1.4 did not sign off. Its
rule is withdrawn and release 1.4 is not for use. It stays buildable from
its tag.

Release 1.3
-----------

Release 1.3 hands over the ECO top of release 1.2 and the lane of release
1.1 with spare cells added to their base layers, so that a later functional
change can be made in metal alone (see Spare cells). Nothing else changes
for you: the function, pins, LEF outline, bumps, clock trees and supply
grids are those of release 1.2, the spare stage moved no cell of either
layout, and the spares are tied and idle. The GDS, netlist, SPEF, LEF and
Liberty views are those of the spared levels, and the hand-off adds a spare
map of each level. The scan map lists the spare flip-flops, which are on no
chain. The sign-off figures of the spared top (run top-spares-01) equal
those of the ECO top (run eco1-13) to their last digit: setup +21.3 ps at
SS, hold +8.2 ps at FF, and the port registers within 27.7 ps of their mean
at SS. The spared lane (run lane-spares-03) gives +26.6 ps and +7.3 ps
against +25.7 ps and +7.2 ps. A figure below that names run eco1-13 or run
lane-22 therefore also holds for the spared levels unless this section or
Spare cells says otherwise.

Release 1.2
-----------

Release 1.2 hands over the top of release 1.1 with functional ECO 1 laid
onto its routed layout (run eco1-13). For you it changes three things:

* A ``READ_STATUS`` command with ``clear`` (bit 24) at 1 restarts the status
  fields ``malformed_slots`` and ``rejected_commands`` from 0 as its status
  beat is queued. Software that watches a long scan can read and clear the
  error counts without a reset. With ``clear`` at 0 nothing changes
  (*Pauraque-SPF interface*, Readback packets).
* Scan capture has a constraint mode of its own, ``capture``, and the
  hand-off writes its stand-alone SDC (see Scan).
* The GDS, netlist, SPEF, LEF and Liberty views are those of the ECO top.

The ECO moved no cell, clock buffer, pin or supply shape of the frozen top:
it added 102 cells, removed 11, swapped 29 to SLVT in place and rerouted
211 nets on M1 to M7. Pins, LEF outline, bumps, clock tree and the supply
grid are those of release 1.1. A figure that names run top-44 is that of
the frozen top of release 1.1. The figures that name run eco1-13 or run
record handoff-03 were measured on the ECO top; the others rest on the
ECO's frozen check and were not measured again.

Views
-----

The project writes the views with ``make handoff`` after its sign-off runs.
The target has three parts, and each can also be run alone.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it writes
   * - ``make handoff-views``
     - GDS, LEF, Liberty, routed netlist, SPEF and port budgets of both
       levels, and a README in each folder
   * - ``make handoff-maps``
     - Stand-alone SDC of each level and mode, the scan map traced from the
       routed netlists, and summaries of timing and static drop
   * - ``make handoff-bist``
     - The BIST map checked against the RTL and both routed netlists, BIST
       on the routed netlists clean and with a fault in each memory, and
       the BIST timing of each power group

The files land in ``build/handoff/spf_top`` and ``build/handoff/spf_lane``,
and NAME below stands for ``spf_top`` or ``spf_lane``. The top's GDS already
holds the four lanes, so you need the lane folder only when you time or
check the block flat. The hand-off of release 1.6 (run record handoff-07)
was written from the layouts of the spared lane and the ECO 2 top, which
are those of release 1.5 (run record handoff-06). Where a
figure below names runs lane-22 and eco1-13, the clean build of release 1.2
(commit 57cef8f), it was measured there and holds for release 1.5 unless
Release 1.5 or Known limitations says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File, in the folder of each level
     - Contents
   * - ``NAME.gds``
     - Layout. The top's GDS has the lane layout merged in, and the hand-off
       checks that it holds four copies of the lane cell
   * - ``NAME.lef``
     - Abstract with pins, outline and blockages
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - Timing views at the three corners
   * - ``NAME.v``
     - Routed netlist
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Parasitics of the level's sign-off run. ASAP7 has one set of
       extraction rules, so the three files hold the same parasitics
   * - ``NAME_budgets.rst``, ``budgets/``
     - Port budgets as the constraints give them, in a table and as SDC for
       the ``func``, ``shift`` and ``capture`` modes, with the value of each
       port that a mode holds. The top's table adds the mean clock arrival at
       each corner
   * - ``sdc/NAME_func.sdc``, ``sdc/NAME_bist.sdc``, ``sdc/NAME_shift.sdc``,
       ``sdc/NAME_capture.sdc``
     - Stand-alone constraints of the routed layout in each mode, with the
       reason of each exception and derate
   * - ``scan/NAME_scan_map.tsv``
     - Scan chains traced from the routed netlists
   * - ``reports/timing.rst``, ``reports/ir.rst``
     - Setup, hold and static drop of the level. The top's reports add flat
       timing and the drop stand-in
   * - ``bist/`` (top only)
     - BIST map as checked, BIST results on the routed netlists, and BIST
       timing of each power group
   * - ``check/`` (top only)
     - Port-by-port comparison of each top timing view with the routed top
   * - ``README.rst``
     - Guide to the folder

Two maps are committed with the design. ``doc/scan_map.tsv`` is written by
``make scan-map-doc`` and ``doc/bist_map.tsv`` by ``make bist-map``, and the
first line of each names its generator.

Timing views
~~~~~~~~~~~~

The lane views are those that the lane flow wrote for the top. Each top view
is written in a timing session of its own corner, from the routed netlist,
the lane views of that corner and the SPEF of the top's sign-off run. It
uses the flow's constraint mode, with ``test_mode`` held at 1,
``scan_en`` free and no driving cells. It therefore has no arcs at
``test_mode`` and keeps the arcs from the clock to ``scan_out``. The
multicycle paths of that mode are not in it, so you give the chip's own
exceptions for the scan ports. A top view enters the hand-off only after the
static timer has compared it port by port with the routed top under the same
constraints and parasitics, and found every figure within 1% or 0.5 ps or
asking more of your logic than the routed top needs. Ports of the second
kind are listed in ``check/compare_CORNER.txt`` and under Known limitations.

The memories have a typical Liberty view only, and every corner of the lane
and top views uses it. Wherever a path meets a memory, its figures are
estimates.

The constraints of both levels derate cell and net delays by 5% (0.95
early and 1.05 late) and the memories by 10% (0.90 and 1.10), because the
memories have a typical view only. The Liberty views carry these derates in
their setup and hold checks but not in their delay arcs. You must apply the
0.95 early and 1.05 late cell derate to the ``spf_top`` instance in your
timing, and to each ``spf_lane`` instance when you time the top through the
lane views, so that their clock-to-output and combinational arcs grow as
they do inside the block.

Instantiating and clocking
--------------------------

Instantiate ``spf_top`` with every port connected. The full port table is in
*Pauraque-SPF interface*, Ports. The ports below set the clock, the reset
and the test state.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - The only clock. It runs at 0.740 ns (1.35 GHz) in functional use and
       BIST and at 10 ns (100 MHz) in scan shift, from the same root
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, held for at least 16 edges with
       ``clk`` running
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test and 0 otherwise. ``scan_out`` is low while it is 0.
       Static: set it before a test and hold it through the test; no
       mode times it
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains, 0 for the capture edges. Hold it at 0 in
       functional use and BIST. Timed in the ``capture`` mode
   * - ``scan_in``
     - in
     - 76
     - Chain inputs. Chains 0 to 11 are in the top, and chains 12+16n to
       27+16n in lane n
   * - ``scan_out``
     - out
     - 76
     - Chain outputs, numbered as ``scan_in``

Every input is synchronous to ``clk``. ``test_mode`` and ``scan_en`` are
buffered but never registered inside the block, and they must stay static
in functional use and BIST. In scan test ``scan_en`` changes between the
shift and capture edges within its budget (see Port budgets and Scan), and
``test_mode`` stays static.

Clock and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin is on the south edge, between the two south lanes. The tree
inside the block is balanced to the lanes' own trees, so the top's registers
and the lanes' registers are clocked together. Port timing counts from the
mean clock arrival at the port registers, not from the ``clk`` pin. Clock
your registers that talk to the block at that arrival, which means that the
``clk`` pin must see each edge earlier than they do by the insertion delay
below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Mean arrival at the port registers, bare ``clk`` pin (ps)
     - Mean arrival, ``clk`` driven by ``BUFx4_ASAP7_75t_R`` (ps)
     - Furthest port register from the mean (ps)
   * - SS
     - 328.6
     - 374.0
     - 27.7
   * - TT
     - 247.9
     - 273.5
     - 20.5
   * - FF
     - 202.3
     - 218.8
     - 19.2

The first column comes from the hand-off views of run top-44, measured as
the timing views are, from the ``clk`` pin with no driving cell on the
routed layout with its sign-off parasitics. The other two come from the
clocks check of the sign-off run of run top-44, whose constraints drive
every input through a ``BUFx4_ASAP7_75t_R``. Use the arrival that matches
the way your tree drives the pin.

Port budgets
~~~~~~~~~~~~

Each budget is a delay outside the block, counted from the mean clock
arrival at the port registers. An input delay is the time from that clock
edge until the data reaches the port. An output delay is the time that your
logic takes from the port to its register, setup included. The block keeps
the rest of the period, less an uncertainty of 22 ps for setup and 8 ps for
hold in every mode. The minimum delay is 0 on every port, so an input must
not change before the mean arrival. Any difference between the clock at your
registers and that arrival comes out of your side of the budget.

In the stand-alone SDC, each port delay is given against a reference pin,
the clock pin of the register that lies nearest the mean clock arrival of
the routed layout at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 20

   * - Ports
     - ``func`` and ``bist``, max (ps)
     - ``shift`` and ``capture``, max (ps)
     - Min (ps)
     - Driver or load
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tvalid`` (in)
     - 300
     - 4,000
     - 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``s_axis_tready`` (out)
     - 300
     - 4,000
     - 0
     - 4 fF
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tvalid`` (out)
     - 330
     - 4,000
     - 0
     - 8 fF
   * - ``m_axis_tready`` (in)
     - 330
     - 4,000
     - 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``rst_n``, ``scan_in`` (in)
     - 296
     - 4,000
     - 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_en`` (in)
     - held at 0
     - 4,000, timed in ``capture``
     - 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``test_mode`` (in)
     - static, held at 0
     - static, held at 1
     - untimed
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out`` (out)
     - 296
     - 4,000
     - 0
     - 4 fF

The figures are those of the port budget table of the hand-off of run
top-44. ``s_axis_tready`` is a register ANDed with ``rst_n`` inside the
block, so a path runs from the ``rst_n`` pin to the ``s_axis_tready`` pin
within one cycle. Its two budgets leave the block about 120 ps
(*Pauraque-SPF specification*, Timing), and you must keep your side of both
ports within them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path inside the block, hand-off check of run top-44
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``rst_n`` to ``s_axis_tready``, longest
     - 92.6
     - 63.9
     - 48.2

The block's own timing closes at sign-off and flat.

.. list-table::
   :header-rows: 1
   :widths: 46 16 16 22

   * - Timing
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Source
   * - Lane alone, sign-off
     - +25.7
     - +7.2
     - run lane-21
   * - Top with the lane views, sign-off
     - +21.3
     - +8.2
     - run top-44
   * - Top flat with the four lanes, every mode
     - +18.2
     - +8.2
     - run top-44, ``make flat-timing``

Reset and boot
--------------

``rst_n`` is a synchronous input with a port budget, not an asynchronous
reset. Drive it from a register clocked like the rest of your interface,
keep ``clk`` running while it is low, and hold it low for at least 16 edges.
Let L be the first edge that samples it low and R the first edge that
samples it high again. The full behaviour is in *Pauraque-SPF interface*,
Reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - ``s_axis_tready`` low
     - from before L until after R+3
   * - First beat accepted on ``s_axis``
     - R+5 at the earliest
   * - ``m_axis_tvalid`` low
     - after L+1
   * - Beats accepted before L and not handshaked by L+1
     - discarded

Reset clears the active and staging query masks, the match counters, the
status fields, the output queue and the pipeline. The memories and the bound
flip-flops keep their contents, but the active mask is 0, so every match bit
is 0 until the next swap.

Use this sequence after each reset.

#. Reset the block and wait until ``s_axis_tready`` is high.
#. To test the memories, send ``BIST`` now and read its status beat, as
   described under BIST below. BIST overwrites the staging copy, so run it
   before you write the staging set.
#. Write the staging set with command beats. A full set is one
   ``STAGE_ACCEPT`` and one ``STAGE_EDGE`` for each of the 256 rows of the
   six columns, one ``STAGE_BOUNDS`` for each of the 64 queries and one
   ``STAGE_MASK``, 3,137 beats in all. Staging writes do not stop the
   ingress. The encodings are in *Pauraque-SPF interface*, Command beats.
#. Send ``SWAP``. ``s_axis_tready`` stays low while the set is copied, and
   rises once the whole new set is active. Wait for it to rise rather than
   counting edges.
#. Send tuple beats. Each tuple beat returns one match beat, in order.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Cycles
     - Source
   * - Swap stall, ``m_axis_tready`` high
     - 260
     - bench run swap, run top-44
   * - Tuple beat to match beat, empty output queue
     - 6
     - bench runs, run top-44
   * - Tuple beat to match beat, at most, ``m_axis_tready`` high
     - 7
     - bench runs, run top-44

You can write the next set into staging while tuples stream and swap when it
is complete. Tuples accepted before the swap use the old set and tuples
accepted after it the new set.

Test
----

BIST
~~~~

Send a command beat (``s_axis_tuser`` at 1) with opcode 0x20, ``BIST``. The
block stops the ingress and runs March C- on every memory in three power
groups in turn, lanes 0 and 1, lanes 2 and 3, then the 13 staging memories.
It then returns one status beat on ``m_axis`` with ``m_axis_tuser`` and
``m_axis_tlast`` at 1, and ``s_axis_tready`` rises again once that beat has
entered the output queue.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - BIST figure
     - Cycles
     - Source
   * - Command handshake to status beat handshake, ``m_axis_tready`` high
     - 7,718
     - bench run bist, run top-44
   * - Limit
     - 16,000
     - *Pauraque-SPF specification*, BIST

At 0.740 ns the run of the bench takes about 5.7 us. The status beat holds
these fields, and a later ``READ_STATUS`` returns them for the last run.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Value after BIST
   * - 124 to 64
     - ``bist_fail``
     - Bit 64+m is set if memory m failed
   * - 143 to 128
     - ``bist_cycles``
     - Edges from the command's handshake until the status beat entered
       the output queue
   * - 200
     - ``bist_ran``
     - 1
   * - 63 to 0
     - ``active_mask``
     - 0, because BIST clears the active query mask

A good block returns ``bist_fail`` all 0. ``doc/bist_map.tsv`` lists each
memory with its number m (``fail_bit``), its bit in the status beat
(``status_bit``), its instance, macro, size, address range, power group,
controller and collar. The numbering is also given in *Pauraque-SPF
interface*, Memory numbering. BIST overwrites all 61 memories, so write the
whole staging set and swap again before you send tuples.

Scan
~~~~

Every flip-flop is a scan flip-flop without asynchronous reset, and the test
enable of every clock gate is ``scan_en``. Scan test uses ``test_mode``,
``scan_en``, the 76 ``scan_in`` and ``scan_out`` ports, and ``clk`` at
10 ns (100 MHz), which the ``shift`` and ``capture`` modes of the
constraints time.

#. Set ``test_mode`` to 1. The chain outputs stay low while it is 0.
#. Set ``scan_en`` to 1 and shift. Chain i runs from ``scan_in[i]`` to
   ``scan_out[i]``.
#. Set ``scan_en`` to 0 for the capture edges, then shift again. The
   ``capture`` mode of the constraints times the capture edge at 10 ns with
   ``test_mode`` at 1 and ``scan_en`` free, and times ``scan_en`` from its
   port to the scan enable of every scan flip-flop and the test enable of
   every clock gate, 64,327 pins across the top and its four lanes, with
   4,000 ps outside (Port budgets): change ``scan_en`` no earlier than the
   mean clock arrival and at most 4,000 ps after it. A flip-flop behind a
   clock gate captures only where the gate's functional enable is 1.
#. After the test, set ``test_mode`` and ``scan_en`` to 0, reset the block,
   and load and swap a query set as after power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - Chains
     - Level
     - Flip-flops a chain
     - Inversion parity
   * - 0 to 11
     - top
     - 894 in ten chains, 895 in chains 5 and 11
     - even for 894, odd for 895
   * - 12 to 75
     - lanes, 16 a lane
     - 813 in 48 chains, 814 in 16
     - odd for 813, even for 814

``doc/scan_map.tsv`` gives each chain's ports, lane and chain within the
lane, length, first and last flip-flop, count of inversions, parity and
level, and then one row for each spare flip-flop, with ``spare`` in the chain
column and its level and cluster. A
chain of odd parity returns the complement of the bits shifted in. The
longest chain sets the shift count of a full load at 895 edges. The map was
traced from the routed netlists, and the scan shift simulation of the
spared levels shifted all 76 chains as it states. The scan capture
simulation loads every chain 64 times with loads that open each of the
1,549 clock gates in at least one capture and close it in another, applies
one capture edge each time, and matches all 62,778 flip-flops of the routed
netlists against the synthesized ones after every capture (run record
capture-02).

Spare cells
-----------

Both levels hold clusters of spare cells in their base layers: 114 in the
lane (2,850 cells, 4.2% of its standard-cell area, in each of the four
lanes) and 354 at the top (8,850 cells, 10.1%). Each cluster holds 25 cells:
two each of NAND2, NOR2 and INV, an AOI21 and an OAI21, four AND2, an AND3,
an OR2 and an OR3, an AO22 that serves as a 2:1 multiplexer with the
cluster's inverter, an XOR2, two buffers each of ``BUFx2`` and ``BUFx4``,
two ``SDFHx1`` flip-flops, a ``TIELOx1`` and a ``TIEHIx1``. Every register
lies within 16.5 um (``|dx| + |dy|``) of a cluster, and the logic most likely
to change within 16.5 um of two: column control, bound compare and merge in
the lane, and command decode, ingress, collector, staging and BIST
sequencing at the top. 16.5 um is the wire that the weakest spare
(``OR3x1``) drives in a tenth of the period at SS.

Every input of every spare, the flip-flops' clock included, is on the
cluster's tie net ``spare_CLUSTER_low``, which the TIELO drives. The TIEHI's
output is left free as a constant 1, and every other output is unconnected.
The tie nets are routed on M1 to M3 in the lane and on M1 to M7 at the top,
whose crowded corners needed the upper layers, and the spares are placed
FIXED. The spare flip-flops are on no scan chain, and the scan map lists
them with ``spare`` as their chain.

``spares/NAME_spare_map.tsv`` of the hand-off lists every spare of a level
with its cell, cluster, kind, lower-left corner in um, orientation and
level, and its first line names the DEF that it was written from. The
lane's map is in the lane's own coordinates, and each of the four lanes
holds all of it (see Instantiating and clocking for the lanes' places).

Release 1.5 makes the first such change that signs off, functional ECO 2,
with ``flow/eco2`` (run record eco2-05; release 1.4's form of it missed
timing, run record eco2-03). To make a metal-only change:

#. Register what comes from the ports before it reaches logic far away. The
   spares are RVT and mostly of drive 1, and at SS each level cost 60 to 160
   ps with its wire and load, so a port path that must reach logic 80 um
   away cannot be met in metal (release 1.4 missed by 171 ps). A spare
   flip-flop that samples a port stands beside the port's own registers and
   joins their clock leaf net, so that it lies in the port register window,
   and its hold from the port at FF may need a spare buffer.
#. Gate each register that the change affects at the latest point that the
   flag reaches in time, and give the decode the gate's fastest pin. Time the
   structure with the router's timer before you commit to it: in ECO 2 the
   staging mask, which loads at the edge after the decode with 104 ps to
   spare, needed the flag from a spare flip-flop through one buffer and one
   AND3, within 30 um.
#. Let a spare flip-flop drive one buffer beside it, and buffer both ends of
   a long wire. A spare flip-flop that drove six loads took 247 ps.
#. Write the change as gates and flip-flops of the spare kinds in a patch
   table, and find in the final DEF the nets that it reads and the pins that
   it takes over. Every net that gains or loses a pin is routed again, so
   take each input from a net whose wiring stays on the layers that you mean
   to change. Where that is impossible, as for ECO 2's rejected net on M5
   and M6, the layers change.
#. Cut the inputs of each spare that you use off the cluster's tie net, and
   leave the other spares of the cluster on it. At the top, 304 of the 354
   tie nets reach M4, and a cut tie net is routed again on its own layers,
   so M4 changes unless every cluster that you use keeps its tie net on M1 to
   M3. A used flip-flop keeps its scan enable and scan input on the tie net
   unless you stitch it into a chain.
#. Connect every input of each spare that you use and its output. A pin that
   must be 1 takes the TIEHI's output; use a spare whose other inputs your
   logic drives, because the spare check fails a used spare with an input
   still on the tie net.
#. Route only the changed nets and hold every other wire. The router moves
   the neighbours of a net that it routes, so ``flow/eco2`` routes in a
   scratch database in which every other net is special with its wires as
   fixed shapes, splices the routed nets into the DEF, checks the spliced
   layout with every wire a regular one, and turns a violation on a changed
   net into a blockage for another round. A spare whose pins meet a cut tie
   net in every round can be left out of the mapping.
#. Keep the base layers as they are. Move, add, remove or resize no cell,
   and leave the fillers and decaps in place. Logic that the change no
   longer needs stays where it is.
#. Prove the routed netlist equal to the changed RTL. The proof pairs a spare
   flip-flop with the register that it stands for only by name, so
   ``make equiv-eco2`` gives each one that name in the proof's copy of the
   netlist.

The change's sign-off configuration holds it to metal only with a
``[frozen]`` table whose start is the spared level's final DEF and whose
``keep`` list includes ``base_layers``, which fails on any cell, filler
included, that is gone from its place or new at one::

    [frozen]
    start = "$start/6_final.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

A spare flip-flop that you use adds a sink to the clock tree, so keep
``clock_tree`` only with that flip-flop listed under ``except``, with a
reason. The sign-off configurations of the spared levels list the spare
flip-flops there already, because the frozen check counts them as added
sinks though their clocks are tied low.

Power
-----

The sign-off runs measure power on one workload, the bench run workload, in
the ``func`` mode at the TT corner with ``clk`` at 0.740 ns. The run resets
the block, writes a full query set, swaps, streams tuple beats back to back
and reads the counters and status, so the figure is an average over those
phases. Activity comes from a simulation without cell delays, so glitch
power is left out. Each memory counts with its Liberty power and a fixed
4 mW for each ``fakeram_256x128`` and 2.5 mW for each other memory
(*Pauraque-SPF specification*, Layers and power), so every figure here is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``spf_top``, whole block, run top-44
     - ``spf_lane``, one lane, run lane-21
   * - Total (mW)
     - 522.3
     - 101.3
   * - Clock (mW)
     - 6.8
     - 4.7
   * - Sequential (mW)
     - 12.3
     - 7.5
   * - Combinational (mW)
     - 7.7
     - 4.8
   * - Macros (mW)
     - 495.5
     - 84.3
   * - Internal (mW)
     - 64.5
     - 53.8
   * - Switching (mW)
     - 9.5
     - 6.9
   * - Leakage (mW)
     - 1.75
     - 1.56
   * - Workload (ns)
     - 7,039.62
     - 7,039.62
   * - Energy of the workload (nJ)
     - 3,676.5
     - 712.8

The top's figure is that of the whole block, because its sign-off counts
each lane as a macro at the power of the lane's own run. Clock, sequential,
combinational and macro power add up to the total. Internal, switching and
leakage power cover only the level's own cells and memories by their
Liberty power, without the lanes and without the fixed memory figure, so
they add up to less.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Share of the block, ``make drop-check`` of run top-44
     - Power
   * - Each of the four lanes
     - 101.3 mW
   * - Each of the 13 staging memories
     - 6.96 mW
   * - Cells of the top, together
     - 26.7 mW

No run measures BIST, the swap or scan shift on their own, so this guide
gives no power figure for them. BIST runs its memories in three power groups
so that at most the 24 memories of two lanes are tested at once.

Bumps and supply pins
---------------------

The block is fed from a bump array on M9 over its whole area. Its VDD and
VSS pins in the LEF are the pieces of its M9 straps that lie under a bump
pad of their net. The drop figures below take each of these pin shapes as an
ideal source, so your bump array must land on these positions.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - Die
     - 522.288 x 373.14 um
     - run top-44
   * - Bump pitch of each net
     - 40 um in x and in y
     - run top-44
   * - VDD bump centres
     - x and y = 20 + 40k um
     - run top-44
   * - VSS bump centres
     - x and y = 40 + 40k um
     - run top-44
   * - Nearest bumps of opposite nets
     - 28 um apart
     - run top-44
   * - Bump pad
     - 16 um square
     - run top-44
   * - Supply pin layer
     - M9
     - LEF of run top-44
   * - VDD pin shapes
     - 378
     - LEF of run top-44
   * - VSS pin shapes
     - 351
     - LEF of run top-44
   * - M8 and M9 mesh
     - straps 1.6 um wide at a 5.4 um pitch, half of them added after
       routing
     - run top-44
   * - M7 straps
     - 0.544 um wide at a 10.8 um pitch, also over the lanes, where they
       pick up the lanes' M6 supply pins
     - run top-44

The signal pins lie on three edges. The LEF blocks every layer from M1 to M9
over the whole outline, so your wiring reaches only the pins and does not
cross the block.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Edge
     - Pins, from the LEF of run top-44
     - Layers
   * - West
     - ``s_axis_*`` and ``rst_n``, y = 125.2 to 248.0 um
     - M4 and M6
   * - East
     - ``m_axis_*``, y = 127.8 to 240.3 um
     - M4 and M6
   * - South
     - ``clk`` at x = 261.1 um, and ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out`` from x = 7.2 to 512.8 um
     - M7
   * - North
     - none
     -

Static drop
-----------

The static drop inside the block may be at most 3% of the supply. The limit
is shared, 0.8% inside a lane and 2.2% in the top, because the drops of the
two levels add (*Pauraque-SPF specification*, Layers and power). Each figure
counts from its level's supply pins with ideal supplies at them, the lane's
M6 pins and the top's M9 pins, so the drop in your bumps, package and grid
comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Analysis
     - VDD
     - VSS
     - Limit
     - Source
   * - Lane, sign-off
     - 0.20%
     - 0.20%
     - 0.8%
     - run lane-21
   * - Top, sign-off (open)
     - 4.16%
     - 3.97%
     - 2.2%
     - run top-44
   * - Top, stand-in ``make drop-check``
     - 1.33%
     - 1.49%
     - 2.2%
     - run top-44
   * - Lane and top, sign-off figures
     - 4.36%
     - 4.17%
     - 3%
     - runs lane-21 and top-44
   * - Lane and top, stand-in figure for the top
     - 1.53%
     - 1.69%
     - 3%
     - runs lane-21 and top-44

The sign-off command's drop analysis of the top in run top-44 takes each
lane's current, about 145 mA, at one node in the middle of each of the
lane's 22 M6 supply pin shapes of a net. The current then runs along each
0.288 um shape to that node, and its worst node lies in the middle of
``u_lane2`` on VSS and of ``u_lane3`` on VDD. Inside the lane the same
shapes feed the lane's own grid, whose drop the lane's run already counts.
Run records ir-01 and ir-02 account for the figure by hand from the
command's own current file. Run record ir-01 also shows the stand-in script
giving the command's figure (4.96% in run top-33) when it runs in the
command's analysis. The project lists the item as a fault of the command, and it stays
open in the project's list of open items.

``make drop-check`` stands in for that analysis. It runs the router's own
drop analysis of the same grid, bumps and powers, and spreads each lane's
current over the nodes where the top's vias meet the lane's pins. Its worst
node lies at the staging memories. The project's check of the shared budget,
``make check-targets``, takes the sign-off figure and fails on it. For your
grid this means that the block meets its 3% by the stand-in's figure only.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Limitation
     - Figure
     - Source
   * - The top is signed off but for the static drop, whose sign-off
       analysis cannot serve a top with hardened lanes; the lane is signed
       off
     - ECO 2 top SIGNOFF OPEN on the drop alone, spared lane SIGNOFF PASS
     - runs top-eco2-12 and lane-spares-06
   * - ECO 2's five spare flip-flops are on no scan chain. Their input logic
       is not observed in scan test, and with the header ports held at 0 in
       test their flags stay at 1, so those flags' stuck-at-1 faults go
       untested. No ATPG was run
     - 5 flip-flops, about 21 gates of input logic
     - run record eco2-05
   * - The top's Liberty views at SS and FF ask more hold at
       ``m_axis_tready`` than the routed top needs, by more than the 1% or
       0.5 ps within which every other figure agrees. The views are safe to
       use there, and ``check/compare_SS.txt`` and ``compare_FF.txt`` list
       the port
     - 5.28 ps more at SS (2.34 ps allowed) and 2.49 ps more at FF
       (1.46 ps allowed)
     - hand-off of run top-44
   * - The port registers lie within the specification's 30 ps of their
       mean clock arrival with little to spare at SS. The M8 straps added
       after routing put 0.8 ps on it
     - 27.7 ps at SS, 20.5 ps at TT, 19.1 ps at FF (ECO 2 top)
     - runs eco1-13, top-spares-01 and top-eco2-12, run record ir-02
   * - The memories have a typical timing view only, so timing near them
       and all power figures are estimates
     - Derate of 10% on the memories
     - *Pauraque-SPF specification*, Memories
   * - The drop stand-in's worst node lies at the staging memories at the
       west and east ends of the spine
     - 1.49% against 2.2% (1.96% before the straps added after routing)
     - run top-44, run record ir-02
   * - The physical checks are partial. The rule deck ran on a sample of
       windows. ASAP7 has no LVS deck, so the metal was traced to the cell
       pins without device extraction. The kit has no antenna rules. Run
       your own full checks on the merged GDS
     - DRC on 403 of 2,014 windows, clean
     - run top-44
   * - A control mutant of the top survives the sign-off mutant check: a
       lost carry of a match counter (mutant 92 at the ECO 2 top), which
       ``make sim-collector`` catches
     - 19 of 20 control mutants caught, one other proved equivalent
     - run top-eco2-12, run record mutants-01
   * - The scan capture simulation forces the memories' read words, so the
       memories' read path is not exercised in capture, and about 18,000
       flip-flops whose load enable is logic rather than a clock gate do not
       change in any capture
     - 64 captures, 1,549 of 1,549 gates opened and closed, 18,399
       flip-flops unchanged
     - run record capture-02
   * - ``make signoff`` exits with an error, because the project's check of
       the shared drop budget takes the top's open sign-off figure
     - 4.79% against 3%, and 2.01% with the stand-in's figure, both with
       the lane pin shapes' term
     - runs top-spares-01 and top-eco2-12, run record ir-03
   * - A metal-only change at the top that cuts a tie net changes M4, because
       304 of the top's 354 tie nets reach M4
     - ECO 2: 21 tie nets cut; masks M1 to M6 and V1 to V5 changed, M5 and
       M6 for the decoder's rejected net
     - run record eco2-05
