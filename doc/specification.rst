Pauraque-SPF specification
==========================

Pauraque-SPF filters a stream of tuples against up to ``QUERIES`` range
queries at once (64 in this build). Each tuple carries six 20-bit dictionary
codes, one for each column. The top 8 bits of a code (the bucket) select one
row of two matrices for that column. The accept matrix marks the queries that
accept the whole bucket, and the edge matrix marks the queries whose lower or
upper bound falls inside it. In an edge bucket the low 12 bits of the code are
compared with the bound of the query. Four lanes each take one tuple a cycle,
so the block filters four tuples a cycle at 1.35 GHz (period 0.740 ns) on
ASAP7.

The behaviour at the ports is specified in *Pauraque-SPF interface*, which
you should read first.

For a code x of column c, with bucket b = x[19:12] and offset r = x[11:0],
and for query q with a = ``A[c][b][q]``, l = ``E[c][b][q]`` and
u = ``E[c][b][QUERIES+q]``, the column result is::

    col[c][q] = a | ((l | u) & (!l | r >= lo[c][q]) & (!u | r <= hi[c][q]))

Both comparisons are unsigned and inclusive. Software clears a in each edge
bucket, so a range that starts and ends in one bucket (an equality predicate
included) sets l and u in that row and is decided by the two comparisons
alone. The encoding is given in *Pauraque-SPF interface*, Filtering. The match
bit of a query is the AND of its six column results and of the active query
mask.

Units and pipeline
------------------

The block consists of the top ``spf_top`` and four instances of the hardened
lane ``spf_lane``. Each unit is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Module
     - Instance
     - Function
   * - ``spf_ingress``
     - ``u_ingress``
     - Port registers of ``s_axis``, beat classification, and the credit counter that drives ``s_axis_tready``
   * - ``spf_cmd_decode``
     - ``u_cmd_decode``
     - Turns command beats into staging writes, swap and BIST starts, and counter and status reads
   * - ``spf_staging``
     - ``u_staging``
     - The 13 staging macros (``g_column[c].u_accept_ram``, ``g_column[c].u_edge_ram``, ``u_bounds_ram``) and the staging mask
   * - ``spf_swap``
     - ``u_swap``
     - Drains the lanes, reads the staging set row by row onto the broadcast bus, and counts the stall
   * - ``spf_distributor``
     - ``u_distributor``
     - Sends slot k with its valid bit to lane k. It holds wiring and buffers, no register
   * - ``spf_collector``
     - ``u_collector``
     - Output queue and output register, active query mask, the 48-bit match counters and readback
   * - ``spf_bist_seq``
     - ``u_bist_seq``
     - Runs the three BIST power groups in turn and gathers the 61 fail flags
   * - ``spf_lane``
     - ``u_lane0`` to ``u_lane3``
     - Six columns and the merge
   * - ``spf_column``
     - ``g_column[c].u_column``
     - Accept and edge macros behind collars, 64 pairs of 12-bit bounds in clock-gated flip-flops, 128 comparators and the column result
   * - ``spf_merge``
     - ``u_merge``
     - ANDs the six column results into the match register
   * - ``spf_bist_ctrl``
     - ``u_bist_ctrl`` in each lane and in ``u_staging``
     - Generates March C- for the macros of its level
   * - ``spf_clock_gate``
     - one for each query in each column
     - Wraps ``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en``

The tuple path is counted in rising edges from the edge at which the beat is
handshaked on ``s_axis`` (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Edge
     - Register
     - Level
   * - 0
     - Ingress port register
     - top
   * - 1
     - Lane tuple register at the lane pins, reached through the distributor
     - lane
   * - 2
     - Macros sample the bucket address. The offset is delayed one stage
     - lane
   * - 3
     - Read registers take the macro data. Comparator results are registered
     - lane
   * - 4
     - Column results are ANDed into the match register
     - lane
   * - 5
     - Output register on ``m_axis``, loaded from the lane match registers while the queue is empty
     - top
   * - 6
     - Match beat handshaked on ``m_axis`` when ``m_axis_tready`` is high
     -

Latency is therefore 6 cycles against the limit of 7. The spare cycle is held
in reserve for a register in the distributor. It is added only if placed
timing of the crossing from the ingress to the far lane (about 540 um) cannot
close in one cycle. The lanes never stall.

Output queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Backpressure on ``m_axis_tready`` is absorbed in the output queue, which
together with the output register holds 8 beats. The credit counter in the
ingress allows 8 beats that have been accepted or generated and whose credit
has not yet come back.

* A tuple beat takes a credit when it is accepted.
* A readback beat waits for a free credit and takes it as it enters the output
  queue, in the same way as a tuple beat. Without this, a long counter
  readback could fill the queue and leave no room for the match beats of the
  tuples accepted after it.
* Each beat returns its credit one cycle after its ``m_axis`` handshake.

The count of 8 equals the length of the credit loop. A beat accepted at edge
H is handshaked at H+6 at the earliest, the handshake is registered at H+7,
and the credit can be used for an acceptance at H+8. Eight credits therefore
sustain one beat a cycle. A beat accepted while ``m_axis_tready`` is high
finds at most 7 credited beats ahead of it, which leave at one a cycle, so it
is handshaked by H+7. More credits would let a short ``m_axis`` stall leave
extra beats in the queue, and latency would then stay above 7 while
``m_axis_tready`` is high.

Memories
--------

The block contains 61 ASAP7 fakeram macros. Their LEF and Liberty files are in
the PDK platform (``$FLOW_HOME/platforms/asap7``). The Liberty views are
typical only.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 16 28

   * - Use
     - Macro
     - Size (um)
     - Count
     - Wrapper
   * - Accept matrix, lane and staging
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 24 + 6
     - ``spf_sram_256x64``
   * - Edge matrix, lane and staging
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 24 + 6
     - ``spf_sram_256x128``
   * - Staging bounds
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - ``spf_sram_64x256``

The macros have the ports ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in`` and ``rd_out``, and no bit mask. Read data leaves the macro after
the edge that samples the address. Each macro sits inside a wrapper, and its
instance in the wrapper is ``u_macro``. The wrapper adds the collar:

* one 2:1 multiplexer level, selected by ``bist_mode``, in front of each
  macro input,
* the functional read register, which loads ``rd_out`` at each edge and is
  also the BIST capture register,
* a comparison of that register with the expected word one cycle later, into
  a sticky fail flag.

Read data therefore lands in its functional register in the cycle it leaves
the macro, and the collar adds no register to the tuple path.

The simulator uses the models in ``sim/macros``, which keep the module
names of the PDK. The Verilog model of the PDK ORs write data into the word
and gives X when ``ce_in`` is low, and ``fakeram7_64x256`` ships as an empty
stub.

Query-set swap
--------------

Commands write the next query set into the staging copy while the lanes filter
with the current one. A ``SWAP`` command stops the ingress, lets the lane
pipelines drain, then reads staging row r (0 to 255) from all 12 matrix
macros in one cycle and broadcasts it to the four lanes. The bounds of query
r travel on the same bus during rows 0 to 63. Each lane writes the row into
both macros of each column and loads the bounds flip-flops of query r in
all six columns. The same swap loads the active query mask from the staging
mask.

.. list-table::
   :header-rows: 1

   * - Field
     - Lane port
     - Bits
     - Layout
   * - Row address
     - ``cfg_row``
     - 8
     -
   * - Matrix row, 6 x (64 + 128)
     - ``cfg_accept``, ``cfg_edge``
     - 1,152
     - accept bit of column c, query q at 64c+q; lower edge bit at 128c+q, upper edge bit at 128c+64+q
   * - Query
     - ``cfg_query``
     - 6
     -
   * - Bounds, 6 x (12 + 12)
     - ``cfg_bound``
     - 144
     - column c: lower bound at 24c+11 to 24c, upper bound at 24c+23 to 24c+12
   * - Valid bits
     - ``cfg_row_valid``, ``cfg_bound_valid``
     - 2
     -
   * - Total
     -
     - 1,312
     -

The lane's ``tuple_code`` holds the code of column c at bits 20c+19 to 20c,
as a tuple slot does, and ``match_vector`` holds the match bit of query q at
bit q, before the active query mask.

The swap bus register in the top drives the bus at edge t, the lane bus input
register takes it at t+1, and the lane writes the row and loads the bounds at
t+2. The accept and edge rows of the bus register are built twice, one set
for the west lanes and an equal set for the east lanes, both loaded from the
same staging read data at the same edge, because one set for all four lanes
stood about 270 um from one pair of lane pins and missed setup at sign-off
(top run 17). Row, query and bounds stay single, which keeps the top's flops
within its 12 chains of at most 900. ``cfg_row_valid`` is never high while tuples are in a lane pipeline.

The stall, as defined in *Pauraque-SPF interface*, Stopping commands and the
ingress, is derived below for a ``SWAP`` accepted at edge H.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - H-1
     - Last tuple before the swap accepted. It samples the lane macros at H+1 and the old bounds at H+2
   * - H+2
     - ``u_swap`` takes its start pulse, after the command has been registered in ``u_ingress`` and decoded; its stall count starts at 2
   * - H+3
     - Staging row 0 addressed
   * - H+7
     - Row 0 written in the lanes (staging read register, swap bus register, lane bus input register, write)
   * - H+259
     - ``u_swap`` registers the end as the bus register takes row 254
   * - H+261
     - First tuple after the swap accepted, one edge after ``u_ingress`` has seen the end
   * - H+262
     - Row 255 written in the lanes
   * - H+263
     - The first new tuple samples the lane macros, one edge after the last write

The stall is then 260 edges (H+1 to H+260) against the limit of 350. The
lanes have drained before the first write at H+7, because the last old tuple
used the macros and bounds at H+2. The end of the swap is signalled two rows
early, so the first new tuple overlaps the last two row writes and still
reads the new set.

BIST
----

BIST runs March C- over the depth of each macro: up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0. That is 10 operations an address, or 2,560
cycles for 256 words. The controller ``spf_bist_ctrl`` in each lane tests its
12 macros in parallel, and the one in the top its 13. The 64-word bounds
macro receives ``ce & (addr[7:6] == 0)`` and ``we`` likewise, so it runs the
same elements in the same order over its 64 words and is not addressed
past row 63. A collar counts a check only if its macro was read two edges
earlier, so the bounds collar ignores the checks of words 64 to 255, where its
read register holds no defined word.

The sequencer runs three power groups in turn: lanes 0 and 1, lanes 2 and 3,
then the staging macros. For each lane group it raises ``bist_mode``, waits
at least 4 cycles so that the select can reach the 1,272 collar
multiplexers of each lane, pulses ``bist_start``, and waits for ``bist_done``. It then
collects ``bist_fail`` and lowers ``bist_mode``. The staging group runs the
same steps on the controller in the top, without the lane edge registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step in each group
     - Cycles
   * - ``bist_mode`` to ``bist_start``
     - 4
   * - ``bist_start`` registered at the lane edge, controller started
     - 2
   * - March C-, 10 x 256
     - 2,560
   * - Last read through the read register into the fail flag
     - 3
   * - ``bist_done`` registered at the lane edge and seen by the sequencer
     - 2
   * - Group total
     - about 2,571

Three groups take about 7,713 cycles. With the command decode, the mask clear
and the status beat, a run takes about 7,750 cycles from the command's
handshake to the status beat, against the limit of 16,000. The status field
``bist_cycles`` reports the figure of each run.

``bist_mode`` is switched by a register at full speed, so the ``func`` mode
times the collar select together with both collar inputs. The ``bist`` mode
holds the select at BIST by case analysis and times the controller paths.
BIST overwrites all 61 macros, so you must load and swap the query set again
after it.

Scan
----

Every flip-flop is a scan flip-flop (``SDFH``), which has no asynchronous
reset, so all resets in the block are synchronous. Clock gates are ICG cells
whose test enable is ``scan_en``. A lane has 16 chains and the top 12, each
under 900 flip-flops. The chains are numbered in *Pauraque-SPF interface*,
Ports.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Lane flip-flops
     - Planned
     - Synthesized
   * - Bounds, 6 x 64 x 24
     - 9,216
     - not yet run
   * - Broadcast bus input register
     - 1,312
     - not yet run
   * - Read registers, 6 x 192
     - 1,152
     - not yet run
   * - Comparator results, 6 x 128
     - 768
     - not yet run
   * - Tuple register, offset delay, match register, BIST and reset
     - 450
     - not yet run
   * - Total
     - 12,900
     - not yet run
   * - Flip-flops a chain (16 chains)
     - 806
     - not yet run

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Top flip-flops
     - Planned
     - Synthesized
   * - Output queue and output register, 8 x 291
     - 2,328
     - not yet run
   * - Match counters, 64 x 48
     - 3,072
     - not yet run
   * - Staging read registers, 6 x 192 + 256
     - 1,408
     - not yet run
   * - Swap bus register, accept and edge rows in a west and an east set
     - 1,312 + 1,152
     - not yet run
   * - Ingress port register
     - 579
     - not yet run
   * - Masks, status, commands, BIST and reset
     - about 800
     - not yet run
   * - Total (at most 10,500)
     - about 9,500
     - not yet run
   * - Flip-flops a chain (12 chains)
     - about 790
     - not yet run

The lane chain ends are on the lane edge that faces the spine. ``scan_en`` and
``test_mode`` are nets from the top ports, buffered but not registered.
``scan_en`` changes between the shift and capture edges and has the test
ports' budget, 40% of the shift period, timed in the ``capture`` mode (see
Clocking). ``test_mode`` is static: it is set before a test and held through
it, every mode holds it by case analysis, and no path from it is timed. A registered
``scan_en`` would be a scan flip-flop fed by its scan enable, and the
first 0 shifted through it would drop scan enable for the whole lane.
``scan_in`` and ``scan_out`` at the lane pins are the chain ends themselves.
In the RTL the lane ``scan_out`` is tied to 0. The flip-flops are swapped for
scan flip-flops after the floorplan, and the chains are stitched by location
after a first global placement. The top forces ``scan_out`` low while
``test_mode`` is 0.

A test pattern loads the chains in ``shift`` (``scan_en`` and ``test_mode``
at 1), applies one capture edge with ``scan_en`` at 0 and ``test_mode`` at 1,
and unloads the chains. Capture runs on the shift clock of 10 ns. Every scan
flip-flop then takes its functional input, and a flip-flop behind a clock gate
captures only where the gate's functional enable is 1, because the gate's
test enable is ``scan_en``. Both levels time capture in the ``capture`` mode
(``constraints/spf_lane_capture.sdc`` and ``constraints/spf_top_capture.sdc``,
which read the shift constraints and leave ``scan_en`` free), and
``make scan-capture`` simulates it on the routed netlists.

Clocking
--------

The block has one clock root, ``clk``, and the SDC clock is named ``clk`` in
every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - Period
     - Held by case analysis
     - Timed
   * - ``func``
     - 0.740 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Functional paths, the collar select and both collar inputs
   * - ``bist``
     - 0.740 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, collar select at BIST
     - BIST controller paths through the collars
   * - ``shift``
     - 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Scan chains, ``scan_in`` and ``scan_out``
   * - ``capture``
     - 10 ns
     - ``test_mode`` = 1
     - The capture edge, the scan chains, and ``scan_en`` from its port, with
       its input budget, to the scan enable of every scan flip-flop and the
       test enable of every clock gate, setup and hold. The one mode that
       times ``scan_en``

The clock pin is on the south edge at the channel between the south lanes.
The trunk runs north up the channel to the middle of the spine, where the top
tree starts. Each lane carries a tree of its own, so the top sees each lane clock
pin with the insertion delay of the lane behind it. The top tree is balanced
to that insertion delay, so top registers and lane registers are clocked
together and the crossings see only skew. The lane insertion delay comes from
the lane clock tree run: 208.8 ps at SS, 152.7 ps at TT and 121.8 ps at FF
(run lane-08, at sign-off).

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay is not charged to them. The port registers must then lie
within 30 ps of their mean arrival at each corner. Clock pin slew must not
exceed 60 ps at the typical corner.

Reset
-----

``rst_n`` is synchronous and active low. The external behaviour, with edges L
and R, is given in *Pauraque-SPF interface*, Reset. Inside the block ``rst_n``
passes through three register stages before the lane logic uses it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Register
     - Logic in reset at edges
   * - ``s_axis_tready`` register, credit counter and ingress release counter, cleared from the ``rst_n`` pin
     - L to R-1
   * - Top reset register, for the rest of the top, the ``m_axis`` output stage included
     - L+1 to R
   * - One stage for each lane, in the top beside the lane pins
     - none. The lane ``rst_n`` pin is sampled low at L+2 to R+1
   * - Lane edge register, for the lane logic
     - L+3 to R+2

The registers cleared from the pin keep ``s_axis`` from accepting a beat at
an edge that samples reset. They sit in the ingress beside the ``rst_n`` pin
on the west edge. The ``m_axis`` output stage at the east end is cleared one
edge later from the top reset register, so ``m_axis_tvalid`` is low after
edge L+1. The ``s_axis_tready`` port is
also ANDed with ``rst_n``, which makes a path from the ``rst_n`` pin to the
``s_axis_tready`` pin within one cycle. The AND gate drives the port alone:
the ingress takes its accept from the ``s_axis_tready`` register without the
pin term, so the pin reaches no other logic through it. At edge L the port
refuses the beat on ``s_axis``, but the ingress beat registers, the stop flag
and the malformed-slot flags may load it; the top reset register is low from
L, so they are cleared at L+1, before the beat reaches the command decoder, a
counter or a lane register that the lane reset does not clear. A beat loaded
so runs no further through the lanes than a beat accepted at L-1, which the
lane reset discards. The ingress holds the
``s_axis_tready`` register low until it loads 1 at edge R+4, so the first
beat is accepted at R+5, two edges after the lanes left reset.

The lane logic enters reset at L+3 and clears its four tuple stages at that
edge. The top leaves reset at R+1 and must then find the lane match registers
clear, so a reset of 3 edges would clear the block. The minimum of 16 edges
holds each stage, the lane logic included, in reset for at least 8 more edges
after the eight stages from the ingress port register through the lane to the
top output register have been cleared.

Macro contents and bounds survive reset. They cannot reach an output, because
reset clears the active query mask, so the memories are usable again after
the next swap.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - ``func``, ``bist``
     - 0.740 ns (1.351 GHz), setup at SS 0.63 V 100 C, hold at FF
   * - ``shift``
     - 10 ns, same root
   * - Uncertainty
     - 22 ps setup, 8 ps hold, in every mode
   * - Derate
     - 5% on cells and nets, 10% on the macros, which have a typical view only
   * - ``s_axis_*``
     - 300 ps input and output delay
   * - ``m_axis_*``
     - 330 ps input and output delay, 8 fF load
   * - Test ports in ``shift``
     - 40% of the shift period (4 ns)
   * - Other ports
     - 40% of the period of the mode, driven by ``BUFx4_ASAP7_75t_R``, 4 fF load
   * - Lane ports
     - registered at the lane edge, budgets in `Lane port budgets`_

Flat timing with extracted parasitics runs over the top and all four lane
placements in all modes and corners, and must hold. The macro read path, from
the clock through ``rd_out`` into the read register, is estimated at about
310 ps of the 740 ps period from the typical view. Each timing exception
has a written reason in the SDC. Beside the case analysis of the mode table in
`Clocking`_, the top constraints hold these:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Paths
     - Modes
     - Exception and its ground
   * - Lane ``scan_out`` pins
     - ``func``, ``bist``
     - Case analysis 0. Each lane gates its chain ends with ``test_mode``;
       the lane equivalence proof, with ``test_mode`` and ``scan_en`` at 0,
       shows them equal to the RTL's constant 0.
   * - To the lane ``scan_in`` pins
     - ``func``, ``bist``
     - False path. Inside the lane ``scan_in`` reaches only scan inputs that
       ``scan_en`` selects; the lane equivalence proof with ``scan_en`` at 0
       shows the routed lane equal to its RTL, which reads no ``scan_in``.
       ``shift`` times these paths.
   * - Collar select of ``u_bist_seq``
     - ``bist``
     - Case analysis at BIST, as in the mode table.

The layout flow has a constraint set of its own, the mission clock with
``scan_en`` free and ``test_mode`` at 1, so that shift paths get hold repair.
In it the paths to the ``scan_out`` ports and to the lane ``scan_in`` pins,
and in the lane the paths from ``scan_en``, get the 13 cycles of a shift
period (hold at the launch edge), since they change only in scan test, where
``shift`` and ``capture`` time them at 10 ns; sign-off does not read that set.

The ``rst_n`` to ``s_axis_tready`` path is timed by the two port budgets and
needs no exception. With 296 ps of input delay and 300 ps of output delay it
leaves about 120 ps for the port buffers and the AND gate, so ``rst_n`` must be
placed beside ``s_axis_tready``.

Lane port budgets
~~~~~~~~~~~~~~~~~

Each functional lane port is registered inside the lane at its edge. The top
register at the other end of the crossing is clocked at the same mean arrival
as the lane edge register, because the top tree is balanced to the lane
insertion delay. With T = 740 ps and u = 22 ps, a lane port p must meet::

    d_top(p) + d_lane(p) + t_cq + t_setup <= T - u

where d_top(p) is the top's buffered wire between its register and the lane
pin, and d_lane(p) the lane's path between the pin and its edge register.
The lane constraints split the period at a fixed share rather than by port:
the top keeps 65% of the period for its register and the wire to the lane pin,
and the lane keeps the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Lane ports
     - Top register
     - Input or output delay, max
     - Min
   * - ``tuple_valid``, ``tuple_code``
     - ``u_ingress`` port register
     - 65% of T (481 ps)
     - 0
   * - ``cfg_*``
     - ``u_swap`` bus register
     - 65% of T (481 ps)
     - 0
   * - ``match_valid``, ``match_vector``
     - ``u_collector`` output register
     - 65% of T (481 ps)
     - 0
   * - ``bist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``
     - ``u_bist_seq``
     - 65% of T (481 ps)
     - 0
   * - ``rst_n``
     - reset stage of the lane
     - 65% of T (481 ps)
     - 0
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - top ports
     - 50% of the mode's period (5 ns in ``shift`` and ``capture``);
       ``test_mode`` is held in every mode, so its delay times nothing
     - 0

The lane is signed off alone against these budgets, and the top against the
lane's timing views, which carry the lane's own part of each path; flat
timing of the top with all four lanes checks the split (see the README for
its figures).

Floorplan
---------

Top
~~~

Four lanes stand two above and two below a horizontal spine that holds the top
logic. The north lanes are placed R0 with their pin edge facing south, and the
south lanes MX, so one outline and pin plan serves all four. ``u_lane0`` is
north-west, ``u_lane1`` north-east, ``u_lane2`` south-west and ``u_lane3``
south-east.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Size
     - Derivation
     - Value
   * - Die width
     - 5.184 + 250.992 + 9.936 + 250.992 + 5.184 (edge, lane, channel, lane, edge)
     - 522.288 um
   * - Die height
     - 5.13 + 117.99 + 126.9 + 117.99 + 5.13 (edge, lane, spine, lane, edge)
     - 373.14 um
   * - Aspect ratio
     - 522.288 / 373.14
     - 1.40

The lane outline comes from its synthesized area (below), and the spine
height from the aspect ratio of 1.4:1, which gives 126.9 um instead of the
100 um first planned. Edges and the channel are whole multiples of the lane
placement grid of 0.432 um (width) and the row height of 0.27 um (height).

The 10 um channel between the two lanes of a row carries the clock trunk and
top wiring. The 5 um edge outside the lanes holds the pins and the wiring to
them. Tuples enter the spine at its west end and results leave at its east
end. The test ports are on the south edge and reach the spine over the south
lanes on M7.

The staging copy is placed by column, so that each staging column drops its
row vertically into the two lanes beside it and runs horizontally to the same
column of the other two. No bus then crosses more than two columns of macros.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Spine, from west to east
     - x (um)
     - Contents
   * - West end
     - 5 to 129
     - Staging columns 0 to 2, under columns 0 to 2 of the west lanes, with the ingress
   * - Bounds
     - 129 to 171
     - ``u_bounds_ram``, under column 3 of the west lanes
   * - Middle
     - 171 to 388
     - No macros. Swap, command decode, BIST sequencer, clock root, then the collector and output queue east of the centre
   * - East end
     - 388 to 513
     - Staging columns 3 to 5, under columns 3 to 5 of the east lanes

The middle of the spine is crossed by about 1,830 east-west wires.

.. list-table::
   :header-rows: 1

   * - Wires crossing the middle
     - Count
   * - Matrix rows, 3 columns each way
     - 1,152
   * - Bounds
     - 144
   * - Bus control
     - 16
   * - Tuples for the east lanes, 2 x 121
     - 242
   * - Results from the west lanes, 2 x 65
     - 130
   * - Staging write data
     - 144
   * - Total
     - 1,828

Across the 100 um of spine, M4 has about 2,080 tracks and M6 about 1,560, so
the crossing needs about half of them and leaves M2 to local wiring. The
middle is kept free of macros because a macro there blocks M1 to M4 over the
cut and takes the room of the clock root.

Lane
~~~~

A lane has six column slices side by side. In each slice the accept macro
(MY, pins to the east) and the edge macro (R0, pins to the west) stand
against the far edge of the lane, with a pin channel between them for the
collars and read registers. The bounds flip-flops and comparators of the
column fill the slice below its macros, the merge runs along the pin edge,
and the match register stands in the middle of the pin edge. Macros are
placed R0 or MY only, because their pins are on M4.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Size
     - Derivation
     - Value
   * - Slice width
     - 16.72 + 8 + 16.72 (accept macro, pin channel, edge macro)
     - 41.44 um
   * - Lane width
     - 6 x 41.44
     - 249 um
   * - Macro area
     - 6 x (16.72 x 42.0 + 16.72 x 84.0)
     - 12,640 um2
   * - Core area
     - 249 x 130 (the macros take 39%)
     - 32,370 um2
   * - Cells and taps at 66%
     - 0.66 x 32,370 - 12,640
     - 8,720 um2
   * - Planned cell area
     - 12,900 SDFH at 0.365 um2 and about 57,000 other cells at about 0.07 um2
     - about 8,700 um2

Utilization counts cells, taps and macros over the core. The width is fixed by
the slices, and the height follows from 66% utilization once synthesis gives
the cell area::

    height = (A_macros + A_cells + A_taps) / (0.66 x 249 um)

The die height follows from the lane height.

.. list-table::
   :header-rows: 1

   * - Lane figure
     - Planned
     - After the first synthesis
   * - Cell area
     - about 8,700 um2
     - 5,545 um2 synthesized, 6,494 um2 with the scan swap and taps
   * - Lane height
     - 130 um
     - 115.83 um of core (429 rows), 117.99 um of die
   * - Lane width
     - 249 um
     - 248.832 um of core (six slices of 41.472 um), 250.992 um of die

The lane pins are on its pin edge, grouped by column slice (``tuple_code``,
``cfg_accept``, ``cfg_edge`` and ``cfg_bound`` of column c, 236 pins a slice),
with the shared ports in the middle. The lane has about 1,550 signal pins.
They are placed on M5, which has about 5,190 tracks along the 249 um pin
edge, so the pins take under a third of the tracks and leave room for the
lane straps.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Lane
     - Top
   * - Signals
     - M1 to M6
     - M1 to M7
   * - Power
     - rails on M1, straps on M5 and M6, pins on M6
     - straps on M5 to M7, mesh on M8 and M9, pins on M9 under the bumps

The static IR drop limit of 3% is shared between the levels, because their
drops add. At most 0.8% is allowed inside a lane, fed at its M6 pins, and at
most 2.2% in the top, fed at bump positions on M9.

The top is fed from a bump array on M9. Each net has a bump every 40 um in
both directions, VDD at x and y = 20 + 40k um and VSS at 40 + 40k um, so
that the nearest bumps of opposite nets are 28 um apart. A bump is a 16 um
square pad, and the block's supply pins are the pieces of its M9 straps
(1.6 um wide, 5.4 um pitch) that lie under a pad of their net. Every lane
is then fed from directly above, and the top mesh does not carry the current
of one lane across another.

The M6 straps of the top stand at the M7 pitch (10.8 um), because the
staging memories' M4 supply pins reach M7 only through them: at twice that
pitch the drop at those memories was 3.40%, at the M7 pitch 1.96%. The M8
and M9 straps are laid at the M7 pitch with the grid, and once the top is
routed its final stage adds one midway between each two, with the grid's
vias at each crossing, so that they stand at 5.4 um; M8 and M9 carry no
signal, and the added straps move nothing that is placed or routed. With
them the drop at the staging memories is 1.49%. The drop figures of each
run, and the way the sign-off analysis reads the lanes' current, are in the
run records and in the list of open items.

Macro power counts 4 mW for each ``fakeram_256x128`` and 2.5 mW for each other
macro. The figures rest on the typical-only macro model and are estimates.
SLVT cells must not exceed 25% of the cells of each level.

Sizes
-----

``QUERIES`` in package ``spf_pkg`` sets the size. It is 64 as planned and may
be set from 32 to 64, never by a parameter override on an instance. The
first synthesis counts the cells, and ``QUERIES`` is then set within that
range to come nearest the planned 70,000 cells a lane and 30,000 in the top.
At 32 the lane macros become 256 x 32 and 256 x 64, and the output keeps its
256-bit width with the upper half of each slot at 0.

The first synthesis (run synth-01) corrects the planned size. The lane
logic between the flops is far smaller than the estimate assumed, so a lane
holds about 28,000 synthesized cells and the top about 31,000, about 143,000
for the block, and placement, scan, the clock trees and hold repair add about
40% to that. The sign-off limits on synthesized cells (140,000 a lane and
60,000 in the top) are ceilings, not estimates. They stand at twice the first
estimate of each level, because synthesis settings alone move a count by
about half, and no requirement rests on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Synthesized
   * - Cells a lane
     - 70,000 first, 28,000 after run synth-01 (ceiling 140,000)
     - 27,915 at ``QUERIES`` = 64, its maximum (run synth-01)
   * - Cells in the top
     - 30,000 first, 31,000 after run synth-01 (ceiling 60,000)
     - 32,777 (synthesis of run top-31)
   * - Lane utilization
     - 66%
     - 65.96% at the floorplan (run lane-04)

RTL freeze
----------

The RTL is frozen from commit fb43b90, the last change to ``rtl/``, which
took the reset pin out of the ingress accept (review row R3, top run 14).
Every later RTL change needs a reason from a sign-off or run report, a review
finding or a failing test, and names it in its commit message. Coverage of
lines and branches is collected in CI (``make check``).

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Change
     - Reason
   * - 8790702
     - An east copy of the swap bus accept and edge rows for ``u_lane1`` and
       ``u_lane3`` (see Query-set swap)
     - Sign-off of top run 17: setup -42.3 ps on the swap bus to the far lane
       pins

Functional ECOs
---------------

Release 1.1 (commit f9471f0) is the frozen design. A functional change after
it is made as an ECO: its RTL, model and testbench changes are patches under
``eco/``, which ``make`` applies to a copy of the sources in ``build/``, so
the frozen sources and the release 1.1 database still rebuild unchanged. The
patched RTL is synthesized as the frozen top was, and ``flow/eco1`` takes the
changed logic cones into the frozen top's routed database. From release 1.5
a change is made in metal alone: ``flow/eco2`` maps it onto the spare cells
of the spared top (see Spare cells) and routes only the nets that it
changes. The patches of each ECO apply after those of the ECOs before it.
The lanes are not changed.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - ECO
     - Release
     - Change
     - Reason
   * - 1 (``eco/01_status_clear``)
     - 1.2
     - ``READ_STATUS`` with ``clear`` at 1 restarts ``malformed_slots`` and
       ``rejected_commands`` from 0 as its status beat is queued (see
       *Pauraque-SPF interface*, Readback packets). The collector keeps the
       read's clear in ``readback_clear`` and pulses ``status_clear`` with the
       beat; both counters take it as a synchronous clear. No flip-flop is
       added.
     - Review row C13: both counters saturate at 65,535 and only a reset,
       which also clears the query sets, starts them again
   * - 2 (``eco/02_header_bits``)
     - 1.5
     - A barred command beat (any of bits 31 to 19 set, but for ``clear``
       on ``READ_COUNTERS`` and ``READ_STATUS``) is rejected with no effect
       and counted once, and one with a stopping opcode holds
       ``s_axis_tready`` low for two cycles (see *Pauraque-SPF interface*,
       Command beats). Three registers of the ingress take, at every edge,
       whether any of bits 25 to 19, the same without bit 24, or bits 31 to
       26 is set. The decoder gates each register that a command loads with
       the flag that its opcode needs, registers the rejected term with the
       saturation for the count one edge later, and the ingress releases a
       barred stopping command from a register at the second edge. Made in
       metal alone on 47 spare cells, five of them flip-flops, which are on
       no scan chain.
     - Review row C16: release 1.3 obeys a command with header bits set as if
       they were clear, so those bits cannot carry later options. Release
       1.4's form, which did not stop the ingress, put the header check on
       the port path to the stop decode and did not sign off; it is withdrawn

Spare cells
-----------

From release 1.3 both levels carry spare cells in their base layers, so that
a later functional change can be made in metal alone. ``flow/spares`` puts
them into the free sites of the routed lane and of the routed ECO top, moves
no other cell, and changes no port, pin, outline, supply shape or clock
tree. A cluster holds 25 cells: two each of ``NAND2x1``, ``NOR2x1`` and
``INVx1``, an ``AOI21x1`` and an ``OAI21x1``, four ``AND2x2``, an
``AND3x1``, an ``OR2x2``, an ``OR3x1``, an ``AO22x2`` (a 2:1 multiplexer
with the cluster's inverter), an ``XOR2x1``, two each of ``BUFx2`` and
``BUFx4``, two ``SDFHx1``, a ``TIELOx1`` and a ``TIEHIx1``, all RVT. Every
spare input, the flip-flops' clock included, is on the cluster's tie net
``spare_CLUSTER_low``, which the TIELO drives, and every output is free. The
spare flip-flops are on no scan chain. The spares are dont-touch and placed
FIXED, and no stage but a metal-only change may use, size or move them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - Lane
     - Top
   * - every register within D of a cluster, ``|dx| + |dy|``
     - D = 16.5 um
     - D = 16.5 um
   * - the logic most likely to change within D of two clusters
     - column control, bound compare, merge
     - command decode, ingress, collector, staging, BIST sequencing
   * - at least 1% of the standard-cell area in spares
     - 114 clusters, 4.2%
     - 354 clusters, 10.1%
   * - tie nets routed on
     - M1 to M3
     - M1 to M7

D is the wire that the weakest spare (``OR3x1``) drives within a tenth of
the period at SS from the median input slew of the routed lane. Run record
spares-01 derives the mix, D and the count, and ``make check-spares`` holds
each final layout to its plan. A metal-only change lists the spares that it
uses, with the net that each drives, and the spare check then holds the
used spares to that list and the others to their ties (``make
check-spares-eco2`` for ECO 2, which uses 47 spares of 21 clusters at the
top).
