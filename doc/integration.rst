Pauraque-SPF integration notes
==============================

Pauraque-SPF is a hardened predicate filter for ASAP7 at 1.35 GHz. It takes
four tuples a cycle on a 512-bit AXI4-Stream input and returns one 256-bit
match beat for every tuple beat. Configuration, BIST and readback travel as
command beats on the input stream. You integrate it as one hard macro,
``spf_top``, which contains four hardened ``spf_lane`` instances. The port
behaviour is specified in *Pauraque-SPF interface* and the construction in
*Pauraque-SPF specification*.

What you receive
----------------

The Makefile of the repository builds the views below from a clean checkout.
Views that come from layout exist only after the first full pass from RTL to
GDS at both levels, which has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - View
     - Levels
     - Available
   * - GDS
     - lane, top
     - after the first full pass
   * - LEF abstract
     - lane, top
     - after the first full pass
   * - Liberty at SS, TT and FF
     - lane, top
     - after the first full pass. Figures are estimates, because the macros have a typical view only
   * - Synthesized and routed netlists
     - lane, top
     - synthesized after the first synthesis, routed after the first full pass
   * - SPEF
     - lane, top
     - after the first full pass
   * - SDC for ``func``, ``bist`` and ``shift``
     - lane, top
     - with the constraints, checked by the first full pass
   * - BIST map
     - top
     - now, in *Pauraque-SPF interface*, Memory numbering
   * - Scan map (length, first and last flip-flop and inversion of each chain)
     - lane, top
     - after scan stitching in the first full pass
   * - Timing reports, every mode and corner, flat over the top and the four lanes
     - top
     - after the first full pass
   * - IR drop reports
     - lane, top
     - after the first full pass

Instantiating and clocking
--------------------------

You instantiate ``spf_top`` with all ports connected. ``test_mode`` and
``scan_en`` must be tied to 0 or driven from your test controller, and must
stay static in functional and BIST use. Inputs are synchronous to ``clk``.

The block has one clock input, ``clk``, and no other clock. It runs at
1.35 GHz in functional and BIST use and at 100 MHz in scan shift, from the
same root. The clock tree inside the block is balanced to the lanes, and the
port registers are clocked within 30 ps of their mean arrival. Port timing
counts from that mean arrival, so your registers that talk to the block must
be clocked at the block's insertion delay to its port registers. That delay
comes from the top clock tree run and is not yet measured.

Reset sequence
--------------

``rst_n`` is synchronous and active low, and ``clk`` must run while it is
low. Hold it low for at least 16 edges. Let R be the first edge that samples
it high again. ``s_axis_tready`` stays low until after edge R+4, so the first
beat can be accepted at R+5. Beats that were accepted but not delivered when
reset began are discarded, and unfinished commands are abandoned. Reset
clears the active query mask, so all match bits are 0 until the next swap,
although the memories keep their contents.

Boot sequence
-------------

Use this sequence after each reset.

#. Reset the block as above.
#. Write the staging set with command beats: ``STAGE_ACCEPT`` and
   ``STAGE_EDGE`` for each of the 256 rows of the six columns,
   ``STAGE_BOUNDS`` for each query and one ``STAGE_MASK``. A full set is
   3,137 beats.
#. Send ``SWAP``. ``s_axis_tready`` is low for about 261 cycles while the
   set is copied.
#. Send tuple beats.

To test the memories, send ``BIST`` after reset and before the staging
writes. The run takes about 7,750 cycles and returns one status beat, whose
``bist_fail`` field gives one bit for each of the 61 memories. BIST
overwrites the staging copy and clears the active mask, so you must write
the whole staging set and swap again before sending tuples. The command
encodings are given in *Pauraque-SPF interface*, Command beats.

Port timing budgets
-------------------

Budgets are the delays outside the block, counted from the mean clock arrival
at the port registers. Setup uncertainty is 22 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Ports
     - Modes
     - Outside delay
     - Load and driver
   * - ``s_axis_*``
     - ``func``, ``bist``
     - 300 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``m_axis_*``
     - ``func``, ``bist``
     - 330 ps
     - 8 fF
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``shift``
     - 4 ns (40% of 10 ns)
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``rst_n`` and other ports
     - every mode
     - 40% of the period
     - ``BUFx4_ASAP7_75t_R``, 4 fF

Note that ``s_axis_tready`` is ANDed with ``rst_n`` inside the block, so
there is a path from the ``rst_n`` pin to the ``s_axis_tready`` pin within one
cycle. The two budgets above leave about 120 ps for it inside the block, and
you must not add delay beyond them on either side.

Power
-----

All power figures here are estimates. The macros have a typical-only model
and count 4 mW for each ``fakeram_256x128`` and 2.5 mW for each other macro.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Condition
     - Macros (estimate)
     - Total
   * - Filtering, all 48 lane macros read every cycle
     - 156 mW
     - not yet measured
   * - Swap, 13 staging macros read and 48 lane macros written
     - 197.5 mW
     - not yet measured
   * - BIST, lanes 0 and 1 or lanes 2 and 3
     - 78 mW
     - not yet measured
   * - BIST, staging macros
     - 41.5 mW
     - not yet measured

Cell power comes from the workload run on the routed netlist, which has not
been made yet.

Physical interface
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 518 x 370 um. The height follows the lane height, which the first synthesis can change
   * - Signal layers
     - M1 to M7
   * - Power
     - mesh on M8 and M9, VDD and VSS pins on M9

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``s_axis_*`` and ``rst_n``, at the height of the spine (y = 135 to 235 um)
   * - East
     - ``m_axis_*``, at the height of the spine
   * - South
     - ``clk`` at the channel between the south lanes (x = 259 um), then ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
   * - North
     - none

The supply pins are on M9 under a bump array of 40 um pitch: VDD bumps at x
and y = 20 + 40k um, VSS bumps at 40 + 40k um, each a 16 um square pad. Each
pin is the piece of a 1.6 um M9 strap of its net under a pad. Your bump
array must land on these positions, or feed M9 at least as densely. The
static IR drop inside the block is limited to 3% of the supply (0.8% in
each lane and 2.2% in the top), counted from these pins. The lane measures
0.20%. At the top, the router's own drop analysis with each lane's current
spread over its supply pins measures 1.96% on VSS and 1.51% on VDD; the
sign-off analysis, which takes each lane's current at one point of each of
its pin shapes, reads 4.97% and stays an open item (see the project's list
of open items).
