Run eco2-05: functional ECO 2 of release 1.5 in metal only
==========================================================

Release 1.5 bars a command beat with a header bit set that its opcode does
not allow: it is rejected with no effect of any kind and counted once, and
one with a stopping opcode holds ``s_axis_tready`` low for exactly two cycles
(*Pauraque-SPF interface*, Command beats; review rows C16 and E1 to E4). The
rule replaces release 1.4's, whose header check lay on the port path to the
stop decode and missed setup by 171 ps (run record eco2-03). This record
covers the layout: the change made on the routed spared top of release 1.3
(run top-spares-02) with its spare cells, five flip-flops among them, and
metal alone, by ``flow/eco2``. The bench and mutants are in run record
eco2-04. Runs top-eco2-04 to top-eco2-09 are the sign-off's timing and
frozen checks of the six layouts below (``--only slack,frozen``), run
top-eco2-10 the whole sign-off of the sixth, on the tree of commit e9e3540,
and run top-eco2-11 the whole sign-off of the seventh and last, on the tree
of commit a769a6c, with ``--record``.

The structure
-------------

The header bits are first registered at the edge that accepts a command, so
the flags come from registers and nothing new lies between the ports and the
stop decode. Three spare flip-flops stand among the header bits' slot
registers (x 22 to 32 um, y 234 to 242 um) and join the clock nets of those
registers (``clknet_leaf_302_clk`` and ``clknet_leaf_304_clk``, in the port
register window). Each takes, at every edge, whether a group of header bits
is set, through two or three levels of NOR2, AND and NAND2 in the port cycle:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Register of the RTL
     - Spare
     - Bits
   * - ``header_set_q[0]``
     - ``spare_c99_flop_1``
     - 25 to 19, clear included: the flag of ``STAGE_*``, ``SWAP`` and ``BIST``
   * - ``header_set_q[1]``
     - ``spare_c99_flop_0``
     - 25 to 19 without clear (24): the flag of ``READ_COUNTERS`` and ``READ_STATUS``
   * - ``header_set_q[2]``
     - ``spare_c276_flop_1``
     - 31 to 26, for both

In the cycle after acceptance every register that a command loads at the
next edge is gated with the flags that its opcode needs, the opcode fixing
the clear bit's meaning:

- The four staging decodes (accept, edge, bounds and mask) are gated at their
  last common gate, 30 um south of the header registers, by one AND3 of the
  two flags each, buffered once beside their registers. This is ahead of the
  decoder's rejected term, which then counts a barred staging command, and
  ahead of the decode's own buffers to columns 3 to 5 (finding E4).
- The swap, BIST, counter and status pulses and the clear pulse are gated by
  an AND2 near their registers with the two flags joined and buffered at
  both ends of the wire south (finding E2). The swap pulse is gated ahead of
  its last buffer, whose net to the register reaches M7.
- The count enable's NAND2 takes the rejected term, with the saturation, from
  a spare flip-flop one edge later (``u_cmd_decode.rejected_late_n`` on
  ``spare_c69_flop_1``, beside ``read_status``), and the saturation from an
  inverter. That flip-flop also takes the release flag of a barred stopping
  command, which no other command can meet at the same edge because the
  ingress is stopped in between (finding E1).
- A barred stopping command is released by a spare flip-flop
  (``u_ingress.barred_stop_n`` on ``spare_c269_flop_0``, beside the stop
  register) that takes the whole rule, since the stop register holds no
  opcode, and joins the resume term at the second edge (finding E3).

The change uses 47 spares of 21 clusters, cuts their 21 tie nets and
reroutes 104 nets. ``scripts/eco_spares.py`` maps it from
``eco/02_header_bits/patch.tsv``: it stands each spare flip-flop for its
register of the resynthesized RTL and compares all 29,106 sinks of the
patched layout netlist with that synthesis. All agree. The spare check with
the used table passes (47 used, the others tied and free); a used
flip-flop keeps its scan enable and scan input on its cluster's tie net.

Layouts and timing
------------------

Each layout was routed by the hold-other-wires method in rounds (at most two
were needed), and timed by the sign-off run's timing check. Setup is at SS
in func (bist the same), hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 32

   * - Run
     - Layout
     - Setup
     - Worst path and cause
   * - top-eco2-04
     - one taken flag with the whole rule (header registers of three bits
       each, the clear exception from the slot registers of bits 24 and 6 to
       4), ANDed into each decode's last gate and each pulse's register; the
       count from the rejected term and the barred flag
     - -457.9 ps, 79 endpoints
     - slot register of bit 4 through the exception, the AND tree and the
       accept and edge decodes to the count register; the mask -215 ps. Each
       spare level cost 60 to 140 ps
   * - top-eco2-05
     - flags by opcode kind, three header registers of four bits, the count
       from both inputs of the enable's NAND2
     - -308.9 ps, 76 endpoints; frozen check failed
     - header register through an AND3 that drove 20 fF (161 ps); one tap
       rerouted a net off V6 and M7
   * - top-eco2-06
     - header registers by opcode kind (with and without clear), one AND3 at
       each staging decode, the other pulses gated at their registers, the
       barred stopping command counted from its release flag
     - -80.6 ps, 69 endpoints
     - a header register drove six loads, 24.7 fF (247 ps)
   * - top-eco2-07
     - a buffer beside each header register, both ends of each long wire
       buffered
     - -16.3 ps at the mask; hold -0.2 ps
     - the header register still drove two loads (147 ps); hold of bit 24
       from the port
   * - top-eco2-08
     - each header register drives one buffer, a spare buffer for bit 24's
       hold
     - +8.8 ps
     - the mask decode's AND3 stood 18 um from the decode (70 ps)
   * - top-eco2-09
     - the mask's AND3 on the nearest spare, the decode on its fastest pin
     - +21.3 ps (the top's own path)
     - ECO paths +31.7 ps at SS, hold +8.8 ps at FF (router's timer)

Run top-eco2-10, the whole sign-off of the sixth layout, passed every check
but two. Its electrical check failed on the slew of the release flag's net,
which the release flip-flop drove unbuffered over 130 um to the count
register's AOI21 (0.546 ns at SS against 0.32 ns), and its record check on
the setup figure, which ``runs/signoff.csv`` still held from release 1.4.
The seventh layout buffers that net beside the flip-flop and 65 um on, and
passes the slack, electrical, frozen and equivalence checks with the same
figures; run top-eco2-11 is its whole sign-off with ``--record``.

Worst paths by endpoint
-----------------------

Sign-off slack at SS (setup, func) and at FF (hold) of the registers that the
change gates, from run top-eco2-11's parasitics in the router's timer:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Endpoint
     - Setup (ps)
     - Hold (ps)
     - Before the change (setup)
   * - ``rejected_commands``
     - +32.7
     - +46.0
     - +24.5
   * - staging mask
     - +40.2
     - +44.2
     - +104.5
   * - ``read_status``, ``read_clear``, ``read_counters``
     - +58.4, +63.4, +84.2
     - +131.5, +131.9, +100.6
     - +252.4, +157.2, +226.6
   * - ``swap_start``, ``bist_start``
     - +167.6, +127.0
     - +119.3, +109.7
     - +193.9, +166.0
   * - ``write_accept`` and ``write_edge`` of columns 3 to 5
     - +107.7 to +189.3
     - +75.0 to +98.9
     - +163.5 to +288.9
   * - ``stopped_q``, ``tready_q``
     - +91.6, +40.7
     - +24.9, +33.9
     - +88.4, +42.1
   * - header registers (from the ports)
     - +112.7 to +126.0
     - +8.5 to +12.3
     - new
   * - release register, count register
     - +42.4, +158.5
     - +40.7, +95.9
     - new

The worst setup and hold path through each of the 104 rerouted nets, in flat
timing of run top-eco2-11 with the four lanes (``make eco2-checks``), is in
``eco2-05-net-paths-SS.tsv`` and ``eco2-05-net-paths-FF.tsv`` (func mode;
bist gives the same worst figures). The worst at SS is +32.9 ps through
``eco2_not_saturated`` into ``rejected_commands[1]``, and at FF +15.5 ps
hold through ``eco2_delay_24`` from ``s_axis_tdata[24]`` into the stage
header register. Flat timing passes in every mode and corner: setup +19.1 ps
at SS (release 1.3: +19.7 ps) and hold +8.2 ps at FF.

Masks
-----

``make eco2-layers`` compares the final DEF with the spared top's: 104 nets
are routed differently, on M1 to M6 with V1 to V5, and no component is
added, removed, moved or resized. Every tap is on a net whose wiring stayed
on M4 or below, but for the decoder's rejected net between its NOR2 and the
count enable's NAND2, which lies on M5 and M6: every net that carries the
rejected term without the saturation does. It loses its M5 and M6 wiring,
so M5, M6, V4 and V5 change with M1 to M4 and V1 to V3. V6 to V9, M7 to M9,
Pad and every base layer are those of release 1.3, which the frozen check of
run top-eco2-11 passes with ``base_layers`` and those layers.

Test loss
---------

The five flip-flops stay on no scan chain, with scan enable and scan input
on their tie nets. In scan test the header registers sample the header
ports at every shift and capture edge, so with those ports held at 0 their
flags are 1 and the gated decodes are tested. Stuck-at faults of the header
registers' input logic (15 gates), of the flags that hold at 1, and of the
release and count registers' inputs are not observed. No ATPG was run on the
ECO 2 top.

Not run
-------

No antenna check (the kit has none), no full DRC (sample windows, as for
every top) and no ATPG.
