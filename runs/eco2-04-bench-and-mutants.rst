Run eco2-04: testbench, model and mutants for barred command headers
====================================================================

From release 1.5 a command beat with any of bits 31 to 19 of
``s_axis_tdata`` set, other than ``clear`` (bit 24) on ``READ_COUNTERS`` and
``READ_STATUS``, is barred. It has no effect, is counted once in
``rejected_commands``, and a barred stopping command (``SWAP``, ``BIST``,
``READ_COUNTERS``, ``READ_STATUS``) holds ``s_axis_tready`` low for exactly
the two cycles after the edge H that accepts it: no beat is accepted at
H+1 and H+2, and ``s_axis_tready`` is high again at H+3 unless the credit
limit or reset holds it low. A barred command of any other opcode does not
stop the ingress. Release 1.4 never stopped the ingress for a barred
command, and release 1.3 obeyed such commands as if the header bits were
clear. The rule is given in *Pauraque-SPF interface*, Command beats and
Stopping commands and the ingress.

The release 1.5 RTL change adds three header registers in the ingress
(``header_set_q``), two flags that the decoder uses to gate each command
pulse (``header_stage_clear`` for ``STAGE_*``, ``SWAP``, ``BIST`` and the
mask load, ``header_read_clear`` for the two reads), the stop release
``barred_stop_n`` and the late count enable ``rejected_late_n``. This run
checks ``eco/02_header_bits/bench.patch`` against that change, runs hand
mutants of its new lines, and runs the benches of releases 1.3 and 1.4
against it. The model and the tests were written from the rule and the
interface, with the RTL treated as a black box.

Source trees and builds
-----------------------

Every tree is a copy of ``rtl``, ``model``, ``tb`` and ``sim`` with ECO 1's
patches applied in sorted order, then the bench patch and the RTL patch
under test. Every figure below comes from the final release 1.5 RTL patch,
unless a section names another RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - sha256
   * - RTL 1.5 (final)
     - ``fa264c27c62c27b0178f60ee317845026798535c4dee9c7466e275a626187774``
   * - bench 1.5
     - ``a01708f88a8da9f4aa49a17e57e5c7182aeb5a84f7e3389f85db112a61d2c928``
   * - RTL 1.4 (commit ``2c668df``)
     - ``8b8574621ac1a7ae8e41271a3d98d65e561df7fb7732a0db8c015e2e76da1a2e``
   * - bench 1.4 (commit ``2c668df``)
     - ``031588e9d2d99284d663902c90ad8d9e126dd8b83fb3c3e06b631bb922dd7981``
   * - ECO 1 bench
     - ``f66ff539cc8ab27a6eb35d4b78ae526f31d659225c15dca9f71058d380a1e541``
   * - ECO 1 RTL
     - ``a72dcd73173bc5870c569462fe0334d3467889f0edb7c28f2fee14b981d203b2``

Each bench was built in Verilator 5.046 with sign-off's options
(``--timing``, ``--x-initial unique``, ``--x-assign unique``,
``--output-split-cfuncs 1000``, ``--output-groups 4``) and the design
description's RTL list, the fake memories and the ASAP7 sequential cell
models. The whole C++ model was compiled at ``-O0`` (``OPT_FAST``,
``OPT_SLOW`` and ``OPT_GLOBAL``), which keeps the build of the 39 MB root
function file short. A build took 1.3 to 2.9 minutes with four compile
jobs, and no ``-O1`` build was timed. Each run got ``+verilator+seed+1``
first and ``+period_ns=0.74`` last, from the project root, and passes when
its last bench line is ``BENCH PASS``. Four runs went side by side, on a machine
that was also running layout jobs.

Changes to the bench
--------------------

The model bars a command whose bits 31 to 19 hold anything but ``clear`` on
the two reads before it decodes the opcode, counts it once and reports
whether it was a stopping opcode. The testbench then checks, at every edge,
that ``s_axis_tready`` is low at H+1 and H+2 and that it is high at H+3
unless the credits held reach the limit. Those two edges are taken out of
the credit check, and the first beat after the stall is timed against H+3.

The release 1.4 tests were kept with the same stimulus. Where they required
beats at consecutive edges, the next beat after a barred stopping command
is now due at H+3 (``header_flow``, ``header_back_to_back``,
``header_after_reset``, ``header_saturation``). The shared rejected command
of ``malformed``, ``status_clear`` and ``random`` still includes random
barred headers on all eight opcodes and seven undefined ones, so those runs
exercise the stall too. The command beats of the stimulus carry random
data in bits 255 to 32.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it sends and checks
   * - ``header_bits``, ``header_clear``, ``header_flow``, ``header_back_to_back``, ``header_after_reset``, ``header_saturation``
     - As in release 1.4 (run record eco2-01), with the two-cycle stall after
       every barred stopping command checked exactly
   * - ``header_status_read``
     - A barred ``STAGE_ACCEPT`` with bit 20 at edge H and ``READ_STATUS`` at
       H+1, without and with ``clear``: each status beat counts the barred
       write once, the read after the clear reports 0, and later rejections
       are counted again. The same for an undefined opcode, a bounds write, a
       staging write with ``clear``, a write with bits 31 and 19 and a plain
       undefined opcode before a clearing read, for each barred stopping
       command followed by a status read at H+3, and for a barred write at
       the first ready edge after a clearing read. A swap then shows that no
       barred write reached the active set
   * - ``header_stop_barred``
     - ``SWAP``, ``BIST``, ``READ_COUNTERS`` and ``READ_STATUS``, each with and
       without ``clear``, with bit 20 alone, bit 20 with random other bits,
       one of bits 19 to 23 and one of bits 25 to 31 (32 commands), with a
       second set staged and nonzero counters and error counts. After each
       opcode, probes, a counter read and a status read show no readback
       beat, no swap, no BIST, no counter clear and no count clear, and every
       barred command is counted
   * - ``header_stall``
     - 48 barred stopping commands between tuple beats with
       ``m_axis_tready`` high, each beat due at the first edge that the
       previous one allows, then 8 barred stopping commands back to back,
       then a valid stopping command at H+3 of a barred one (its own stall
       unchanged, the swap stall stays 260), then 60 more under 35 %
       ``m_axis_tready``, where the credit limit may hold ready at H+3.
       Tuples keep matching with the active set
   * - ``header_stage_barred``
     - Barred ``STAGE_ACCEPT`` and ``STAGE_EDGE`` (opening the closed row, and
       closing an open row), ``STAGE_BOUNDS`` (impossible bounds) and
       ``STAGE_MASK`` to each column 0 to 5, with the header bits 19 to 31 in
       turn, then a valid swap. Probes and a probe of every open row give the
       same match bits as before

The new tests are folded into existing runs, so that the design file keeps
12 runs:

.. code-block:: text

   +test=workload
   +test=swap,header_stage_barred
   +test=bist,header_stop_barred
   +test=bist_fault +stuck_macro=u_lane2.g_column[3].u_column.u_edge_ram +stuck_bit=5
   +test=readback,status_clear,header_saturation
   +test=after_stop,header_flow,header_back_to_back
   +test=backpressure,header_stall
   +test=malformed,header_bits,header_clear,header_status_read
   +test=reset_traffic,header_after_reset
   +test=reset_min +verilator+rand+reset+2 +verilator+seed+7
   +test=random +seed=1
   +test=bist_fault +stuck_macro=u_macro +stuck_bit=0 +stuck0_macro=g_column[0],g_column[2],g_column[4] +stuck0_bit=0

Results on the release 1.5 RTL
------------------------------

All 12 runs pass. Times are wall seconds of the ``-O0`` build with four runs
side by side.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Run
     - Cycles
     - Time (s)
   * - ``workload``
     - 9,513
     - 9.8
   * - ``swap,header_stage_barred``
     - 11,989
     - 11.1
   * - ``bist,header_stop_barred``
     - 19,134
     - 16.4
   * - ``bist_fault`` (lane 2, column 3, edge memory, bit 5)
     - 7,824
     - 7.0
   * - ``readback,status_clear,header_saturation``
     - 201,086
     - 178.1
   * - ``after_stop,header_flow,header_back_to_back``
     - 21,822
     - 17.8
   * - ``backpressure,header_stall``
     - 8,846
     - 7.8
   * - ``malformed,header_bits,header_clear,header_status_read``
     - 22,100
     - 18.8
   * - ``reset_traffic,header_after_reset``
     - 7,851
     - 6.5
   * - ``reset_min``
     - 1,341
     - 1.1
   * - ``random +seed=1``
     - 17,860
     - 15.2
   * - ``bist_fault`` (every memory at bit 0, three columns stuck at 0)
     - 7,824
     - 6.4

Each run reports how many barred stopping commands it timed:

.. code-block:: text

   [edge 8842] header_stall: 120 barred stopping commands timed
   [edge 19124] header_stop_barred: 33 barred stopping commands timed
   [edge 22090] header_status_read: 95 barred stopping commands timed
   [edge 201057] header_saturation: 19773 barred stopping commands timed

The counts add up over the tests of a run. ``header_status_read`` checked
19 status beats against counts taken from the stimulus.
``readback,status_clear,header_saturation`` is the longest run at 201,086
cycles, because each of its 19,773 barred stopping commands stalls the
ingress for two cycles. In this ``-O0`` build it takes 178 s, against 40 s a
run in the design description. Sign-off's own build was not run here, so
you should check that run's time in the sign-off bench check before relying
on it.

The release 1.3 bench on the release 1.5 RTL
--------------------------------------------

ECO 1's bench fails all 12 of its runs. Its command beats carry random bits
31 to 19, and a copy of the bench with one display of every accepted
command showed that every command up to the failure was barred (642 in
most runs, 650 in ``random``, 644 in ``reset_min``, 3,138 in ``workload``,
3,202 in ``swap`` and the one ``BIST`` of each ``bist_fault`` run). The copy failed at the same edges as the bench
itself. Each run fails at its first barred stopping command, but for
``reset_min``. There a barred ``READ_STATUS`` at edge 75 and a barred
``READ_COUNTERS`` at 78 came first, and no check had compared their missing
readback beats when the barred ``SWAP`` at 722 failed. Every failure is one
the new rule requires.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 18 32

   * - Run
     - Edge
     - Time (ns)
     - Command at H
     - Check
   * - ``workload``
     - 3,170
     - 2,345
     - ``SWAP`` at 3,167, bits 30, 27, 25, 23, 20
     - swap stall 2 edges, 260 expected
   * - ``swap``
     - 3,234
     - 2,393
     - ``SWAP`` at 3,231, bits 30, 27, 26, 25, 23, 22, 19
     - swap stall 2 edges
   * - ``bist``, ``readback,status_clear``, ``after_stop``, ``backpressure``, ``reset_traffic``
     - 674
     - 498
     - ``SWAP`` at 671, bits 25, 23, 22, 21, 19
     - swap stall 2 edges
   * - ``malformed``
     - 674
     - 498
     - ``SWAP`` at 671, bits 31, 29, 27, 26, 25, 23, 21, 20
     - swap stall 2 edges
   * - ``random +seed=1``
     - 682
     - 504
     - ``SWAP`` at 679, bits 31, 30, 29, 27, 26, 25, 23, 22, 19
     - swap stall 2 edges
   * - ``reset_min``
     - 725
     - 536
     - ``SWAP`` at 722, bits 31, 29, 28, 26, 22, 21, 20
     - swap stall 2 edges
   * - ``bist_fault`` (both runs)
     - 59
     - 43
     - ``BIST`` at 50, bits 31, 28, 26, 25
     - ``bist_cycles 0``, 7,716 expected. The beat handshaked 9 edges after
       the barred ``BIST`` was taken as its status beat

The release 1.4 bench on the release 1.5 RTL
--------------------------------------------

Release 1.4's bench passes 8 of its 12 runs and fails 4. Each failure is the
credit check at H+1 of the first barred stopping command of the run
(``s_axis_tready low with N credits held``), which is the two-cycle stall
that release 1.5 requires and release 1.4 forbade. The barred commands of
other opcodes accepted before it (11 in the ``malformed`` run, 2 in the
readback run and 1 in the ``reset_traffic`` run), and the 3 of the passing
``random`` run, gave no failure.

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 10 30

   * - Run
     - Test
     - Edge
     - Time (ns)
     - Command at H
   * - ``readback,status_clear,header_saturation``
     - ``status_clear``
     - 3,237
     - 2,395
     - ``READ_STATUS`` with bit 20 at 3,236
   * - ``after_stop,header_flow,header_back_to_back``
     - ``header_flow``
     - 11,491
     - 8,503
     - ``SWAP`` with bit 20 at 11,490
   * - ``malformed,header_bits,header_clear``
     - ``malformed``
     - 1,362
     - 1,008
     - ``BIST`` with bit 27 at 1,361
   * - ``reset_traffic,header_after_reset``
     - ``header_after_reset``
     - 7,337
     - 5,429
     - ``SWAP`` with bit 19 at 7,336, the first beat after reset

New tests on the release 1.4 and 1.3 RTL
----------------------------------------

Each header test was run alone with the release 1.5 bench on the older RTL
(first check that fired):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - Release 1.4 RTL
     - Release 1.3 RTL
   * - ``header_status_read``
     - edge 496, ``s_axis_tready`` high at H+1 after a barred ``SWAP``
     - edge 465, status beat reports 0 rejected commands, 1 expected (the
       barred write was not counted)
   * - ``header_stop_barred``
     - edge 475, ready high at H+1 after a barred ``BIST``
     - edge 477, ready low at H+3 after a barred ``BIST`` (release 1.3 runs
       it)
   * - ``header_stall``
     - edge 956, ready high at H+1 after a barred ``SWAP``
     - edge 958, ready low at H+3 after a barred ``SWAP``
   * - ``header_stage_barred``
     - passes
     - edge 527, status beat reports 0 rejected commands, 30 expected
   * - ``header_bits``, ``header_clear``, ``header_flow``, ``header_back_to_back``, ``header_after_reset``, ``header_saturation``
     - each fails at the first barred stopping command, ready high at H+1
       (edges 800, 901, 1,601, 462, 788, 956)
     - each fails, on a status beat (edges 525, 578, 492) or on ready at H+3
       (edges 1,603, 464, 958)

``header_stage_barred`` passes on the release 1.4 RTL, as it should, because
barred staging writes behave the same in releases 1.4 and 1.5 and only the
stall of barred stopping commands changed.

Mutants
-------

Each mutant is one change of a new line of the final release 1.5 RTL
patch. The 25 mutants were compiled into one copy of that RTL, each enabled
by ``+mutant=N`` (0 for none), and each was run through the 12 runs, fastest
first (``backpressure,header_stall``, ``reset_traffic,header_after_reset``,
then the rest, with the long readback run last), until one failed. A
one-line patch of each mutant is kept with the run's scratch files.

.. list-table::
   :header-rows: 1
   :widths: 6 32 22 40

   * - Mutant
     - Change
     - Killed by (test)
     - First check
   * - m01
     - bit 24 left out of ``header_set_q[0]``
     - ``header_stall``
     - edge 8,350, match beat differs (a barred ``SWAP`` whose only header
       bit was ``clear`` ran)
   * - m02
     - bit 24 put into ``header_set_q[1]``
     - ``backpressure``
     - edge 5,733, 21 beats expected and not handshaked (a counter read with
       ``clear`` gave no readback)
   * - m03
     - bit 19 left out of ``header_set_q[0]``
     - ``header_after_reset``
     - edge 7,350, status beat shows ``swap_stall`` 2 after a barred
       ``SWAP`` with bit 19 (the swap ran)
   * - m04
     - bit 19 left out of ``header_set_q[1]``
     - ``header_stall``
     - edge 8,389, ready low at H+3 after a barred ``READ_STATUS``
   * - m05
     - bit 25 left out of ``header_set_q[1]``
     - ``header_stall``
     - edge 7,309, ready low at H+3 after a barred ``BIST``
   * - m06
     - bit 31 left out of ``header_set_q[2]``
     - ``header_stall``
     - edge 7,304, ready low at H+3 after a barred ``SWAP``
   * - m07
     - bit 18 put into ``header_set_q[0]``
     - ``backpressure``
     - edge 938, first match beat differs (writes to columns 4 and 5 dropped)
   * - m08
     - bit 32 put into ``header_set_q[2]``
     - ``backpressure``
     - edge 938, first match beat differs (writes with bit 32 dropped)
   * - m09
     - ``header_barred`` exception takes bit 7 for bit 6
     - ``header_after_reset``
     - edge 7,565, ready high at H+2 after a barred ``READ_COUNTERS``
   * - m10
     - ``header_barred`` exception takes bits 5 or 4 for 5 and 4
     - ``header_stall``
     - edge 8,301, ready low at H+3 after a barred ``SWAP``
   * - m11
     - ``barred_stop_n`` without ``stopped_q``
     - ``header_after_reset``
     - edge 7,041, swap stall 2 edges, 260 expected
   * - m12
     - ``barred_stop_n`` without ``command_valid``
     - ``backpressure``
     - edge 675, swap stall 3 edges, 260 expected
   * - m13
     - resume term dropped from ``stopped_next``
     - ``backpressure``
     - edge 40,671, beat not accepted within 40,000 edges
   * - m14
     - read flag on ``swap_start``
     - ``header_stall``
     - edge 8,350, as m01
   * - m15
     - stage flag on ``read_status``
     - ``header_after_reset``
     - edge 47,560, beat not accepted within 40,000 edges after a status read
       with ``clear``
   * - m16
     - stage flag on ``read_clear``
     - ``backpressure``
     - edge 5,848, counter beat differs (a counter read with ``clear`` did
       not clear)
   * - m17
     - gate dropped from ``write_accept``
     - ``header_after_reset``
     - edge 7,842, match beat differs
   * - m18
     - gate dropped from ``swap_start``
     - ``header_stall``
     - edge 7,267, match beat differs
   * - m19
     - gate dropped from ``read_counters``
     - ``header_stall``
     - edge 7,519, ``m_axis_tvalid`` high with no beat expected
   * - m20
     - gate dropped from ``read_clear``
     - survives
     - none, equivalent
   * - m21
     - gate dropped from the mask load
     - ``header_after_reset``
     - edge 7,308, match beat differs after a barred mask write
   * - m22
     - ``stage_barred`` without ``stage_mask``
     - ``header_after_reset``
     - edge 7,041, status beat reports 0 rejected commands after a barred mask
       write, 1 expected
   * - m23
     - ``rejected_late_n`` without the saturation term
     - survives
     - none, equivalent
   * - m24
     - ``rejected_late_n`` without ``barred_stop``
     - ``header_stall``
     - edge 7,860, status beat reports 0 rejected commands, 59 expected
   * - m25
     - count enable from ``rejected``, not ``rejected_late_n``
     - ``header_stall``
     - edge 7,860, as m24

23 of the 25 mutants are killed. The two survivors pass all 12 runs and
are equivalent to the RTL:

- m20. ``read_clear`` is read only by the collector, and only at an edge
  where ``read_counters``, ``read_status`` or the BIST status request loads
  the readback registers. The mutant differs from the RTL only after a
  barred read with ``clear``, and then both read pulses are gated low. A
  BIST status request cannot meet a decoded command, because the ingress is
  stopped from the ``BIST`` command until its status beat has been queued.
  The barred reads with ``clear`` of ``header_stop_barred`` pulse the
  mutant's ``read_clear``, and the run passes.
- m23. The count checks ``rejected_commands != 16'hffff`` again at its own
  edge. The mutant differs only when the count is saturated at the edge N
  that loads ``rejected_late_n`` and a rejected or barred staging command is
  valid before N. Both versions then leave the count at 65,535 at N+1,
  unless a status clear at N reset it. That clear needs a ``READ_STATUS``
  accepted at least three edges before N, and the ingress accepts nothing
  from that read until its status beat has left, so no command can be valid
  before N. ``header_saturation`` drives the count to 65,535 and past it
  with the mutant, and passes.

No test was added to the bench for these mutants.

Earlier mutants
~~~~~~~~~~~~~~~

An earlier version of the release 1.5 RTL patch (sha256
``56416b8995689d03...``) gated every decoder pulse with one ``taken`` flag
and registered ``rejected_q`` and ``barred_stop_q``. 23 hand mutants of that
version were run through the same bench. 22 were killed, and the survivor
(``taken`` dropped from ``read_clear``) was equivalent for the reason given
for m20. Those results do not apply to the final RTL and are not repeated
here.

Points to note
--------------

The final RTL patch is byte for byte the second version of the change that
was checked while the bench was written, so the 12 run results and the
failures of the release 1.3 and 1.4 benches repeat those figures at the
same edges and cycle counts.

The release 1.5 registers ``header_set_q``, ``barred_stop_n`` and
``rejected_late_n`` have no reset. Each is loaded at every edge from signals
that reset clears or from the port, and ``header_set_q`` takes bits 31 to 19
of every beat, accepted or not. Its flags only count together with
``command_valid``, which m12 shows is needed. ``reset_min`` with random
start values passes.

The bench checks the stall of a barred stopping command exactly, but it
does not check the edge at which a valid ``READ_COUNTERS`` or
``READ_STATUS`` releases the ingress. With m09 the barred path also
releases a valid ``READ_STATUS`` with ``clear`` two edges after it is
accepted (at 7,560 in ``header_after_reset``), and the bench caught this
only through the barred ``READ_COUNTERS`` accepted next, at 7,563. A check
that a read holds the ingress until its last readback beat has been queued
would catch such a change directly.

The sign-off command's own build of the same bench (``make
check-eco2-function``, and the bench check of runs top-eco2-10 and
top-eco2-11) passes all 12 runs, with 18.3 s of simulation together against
the 40 s that the design file allows.

Not run
-------

Outside the sign-off command, the bench ran only in the ``-O0`` builds
above. The run times above come from a ``-O0``
build beside other jobs. The four-state bench, the gate-level and scan
benches and the equivalence checks were not run, and no other seeds of
``random`` were run.
