Run eco2-01: testbench, model and mutants for the command header bits
=====================================================================

From release 1.4 a command beat with any of bits 31 to 19 of
``s_axis_tdata`` set is rejected, but for ``clear`` (bit 24) on
``READ_COUNTERS`` and ``READ_STATUS`` (*Pauraque-SPF interface*, Command
beats). Such a beat has no effect, does not stop the ingress and is counted
in ``rejected_commands``. The RTL change is ``eco/02_header_bits/rtl.patch``,
which takes a barred beat into the ingress with opcode bit 7 set. This run
adds the rule to the reference model and tests for it
(``eco/02_header_bits/bench.patch``), and checks both against the RTL of
release 1.3 and 19 mutants of the new RTL lines. The model and the tests
were written from the interface alone, and the RTL was treated as a black
box.

Every source tree was built as ``make eco2-src`` builds it: a copy of
``rtl``, ``model``, ``tb`` and ``sim``, with ECO 1's bench and RTL patches,
then ECO 2's bench and RTL patches. Trees without one of ECO 2's patches
leave that patch out. The two-state bench was built from the ECO 2 design
description's file list with the simulator's Verilator options, as ``make
sim`` builds it, and each run got ``+period_ns=0.740`` last. A run passes when
its last bench line is ``BENCH PASS``.

Changes to the bench
--------------------

The model rejects a command whose bits 31 to 19 hold anything but ``clear``
on the two reads, before it decodes the opcode, so a command that is also
rejected for its opcode, column or index is counted once.

The release 1.3 stimulus filled every command bit that it did not set with
random data, bits 31 to 19 included. It now keeps them at 0, but for
``clear``, and header bits are sent only on purpose. The shared rejected
command of the ``malformed``, ``status_clear`` and ``random`` runs gains a
fifth kind, a command with a random barred header pattern on one of the
eight defined opcodes or seven undefined ones (0x00, 0x05, 0x11, 0x50,
0x70, 0xB0, 0xC0). ``status_clear`` sent a ``BIST`` with ``clear`` and
expected its status beat. That command is now rejected, so the run sends it
as a rejected command and then a ``BIST`` without ``clear``.

Most of the new runs use a probe set. In every column rows 0 to 6 pass every
query, through both edge flags with bounds 0 to 0xFFF, and row 7 passes
none. A rejected staging command is aimed at that set. An accept or edge
write with all ones opens row 7, a bounds write with ``lo`` 0xFFF and ``hi``
0 closes its query, and a mask write with 0 closes every query. Three probe
beats put each column once on row 7 and every other code on open rows. The
match bits that the model predicts for them are also checked against those
that the set gives, so a model that obeyed a barred command would fail too.
A second staged set (row 7 opened and another mask) shows whether a barred
``SWAP`` was obeyed. Status beats are checked against counts taken from the
stimulus alone, as in ``status_clear``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it sends and checks
   * - ``header_bits``
     - Each of bits 19 to 31 alone on the four staging commands and one
       undefined opcode, then on ``SWAP``, ``BIST``, ``READ_COUNTERS`` and
       ``READ_STATUS`` with a second set staged. Bit 24 on the two reads is
       obeyed (a counter read with clear, then one without, and a status read
       with clear). Probes after each bit, status reads after each group, a
       valid swap of the unchanged set and one of the second set. Five
       commands that are barred and also rejected for their column, index or
       a second header bit are counted once
   * - ``header_clear``
     - ``clear`` alone on the reads (counters read back as 0, error counts
       restart) and on the other six opcodes and seven undefined ones, each
       rejected and shown not to act by probes and swaps. ``clear`` with one
       more header bit on both reads, for all twelve other bits, is rejected
   * - ``header_flow``
     - A random set active and a second one staged. 60 barred stopping
       commands between tuple beats must be accepted at consecutive edges
       with ``m_axis_tready`` high, and 80 more under 60 % ``m_axis_tready``,
       where the credit rule alone may lower ``s_axis_tready``. Tuples keep
       matching with the active set until a valid swap
   * - ``header_back_to_back``
     - Barred commands at the edge before and the edge after a valid one, for
       staging writes to the same row, ``SWAP``, a counter read with clear, a
       status read, a mask write between barred stopping commands, and one
       ``BIST`` run. After a stopping command the next beat must go at the
       first ready edge
   * - ``header_after_reset``
     - Eight resets of 16 edges, each followed by a beat offered from the
       cycle that ends reset, which must be accepted at edge R+5: a mask
       write (a swap then leaves every match bit 0), ``SWAP``, ``BIST`` with
       ``clear``, both reads with a header bit, an accept write and opcode
       0xB0, each barred and followed by a beat at R+6, and a valid status
       read with ``clear``
   * - ``header_saturation``
     - 65,540 rejected commands at consecutive edges, 15 in 16 barred by
       random header patterns on any of 15 opcodes, the rest undefined
       opcodes or bounds indexes. The count reads 65,535, stays there after
       13 more barred commands, and restarts after a status read with clear

Results on the patched RTL
--------------------------

Every run passes on the patched RTL. The times are wall seconds with four
runs side by side, and the cycles are the bench's own ``FIGURE cycles``.

.. list-table::
   :header-rows: 1
   :widths: 58 12 14 16

   * - Run
     - Result
     - Cycles
     - Time (s)
   * - ``+test=header_bits``
     - pass
     - 1,253
     - 0.2
   * - ``+test=header_clear``
     - pass
     - 1,234
     - 0.5
   * - ``+test=header_flow``
     - pass
     - 2,493
     - 0.8
   * - ``+test=header_back_to_back``
     - pass
     - 9,200
     - 1.8
   * - ``+test=header_after_reset``
     - pass
     - 1,292
     - 0.3
   * - ``+test=header_saturation``
     - pass
     - 66,923
     - 16.3
   * - ``+test=workload``
     - pass
     - 9,513
     - 2.3
   * - ``+test=swap``
     - pass
     - 11,157
     - 2.5
   * - ``+test=bist``
     - pass
     - 18,084
     - 3.3
   * - ``+test=bist_fault`` (lane 2, column 3, edge memory, bit 5)
     - pass
     - 7,824
     - 1.6
   * - ``+test=readback,status_clear``
     - pass
     - 94,749
     - 24.8
   * - ``+test=after_stop``
     - pass
     - 9,896
     - 1.8
   * - ``+test=backpressure``
     - pass
     - 6,151
     - 1.6
   * - ``+test=malformed``
     - pass
     - 18,525
     - 4.3
   * - ``+test=reset_traffic``
     - pass
     - 6,552
     - 1.2
   * - ``+test=reset_min +verilator+rand+reset+2 +verilator+seed+7``
     - pass
     - 1,341
     - 0.4
   * - ``+test=random +seed=1``
     - pass
     - 15,311
     - 3.4
   * - ``+test=bist_fault`` (every memory at bit 0, three columns stuck at 0)
     - pass
     - 7,824
     - 1.3

The five short new runs with seeds 2 to 4, ``random`` with seeds 2 to 9,
``malformed`` and ``readback,status_clear`` with seed 2 pass as well.

The same sources were also built with Verilator's own options as sign-off
gives them (``--x-initial unique``, ``--output-split-cfuncs 1000``, ``-O1``),
and all 18 runs pass there, with and without ``+verilator+seed+1``. The
longest are ``readback,status_clear`` at 6.2 to 9.6 s and
``header_saturation`` at 4.6 to 5.4 s, against 40 s a run in the design
description.

The ECO 2 design description joins the new runs to older ones, in the lines
``readback,status_clear,header_saturation``,
``after_stop,header_flow,header_back_to_back``,
``malformed,header_bits,header_clear`` and
``reset_traffic,header_after_reset``. Its 12 lines pass in both builds. The
longest is the first of these, at 161,669 cycles and 12.4 s in the
Verilator build.

The release 1.3 bench on the patched RTL
----------------------------------------

ECO 1's bench, without ECO 2's bench patch, fails every one of its 12 runs
on the patched RTL, each within the first second. Its command beats carry
random bits 31 to 19, so the patched RTL rejects every command that
it sends. The staging writes of the first load are rejected without a check
noticing, and the first check to fire is the stall check at the edge after
the first stopping command, which the RTL has taken as rejected::

    [edge 672] MISMATCH s_axis_tready high in the cycle after stopping command 10
    BENCH FAIL

The header bits of the commands were read from a copy of that bench with one
added display of every accepted command, which draws the same numbers. No
command that the 12 runs sent had a header that release 1.4 allows (one
``STAGE_EDGE`` of ``workload`` had bit 24 alone, which is barred on a
staging write). Every failure is one that the new rule requires.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 30

   * - Run
     - Edge
     - Time (ns)
     - Command at edge - 1
     - Header bits set
   * - ``workload``
     - 3,168
     - 2,343.95
     - ``SWAP``
     - 29, 23, 21, 20
   * - ``swap``
     - 3,232
     - 2,391.31
     - ``SWAP``
     - 30, 28, 27, 22, 21, 20, 19
   * - ``bist``, ``readback,status_clear``, ``after_stop``, ``backpressure``, ``reset_traffic``
     - 672
     - 496.91
     - ``SWAP``
     - 28, 26, 22, 21
   * - ``malformed``
     - 672
     - 496.91
     - ``SWAP``
     - 30, 29, 27, 26, 25, 22, 21, 20
   * - ``random +seed=1``
     - 680
     - 502.83
     - ``SWAP``
     - 27, 26, 23, 21, 20
   * - ``reset_min``
     - 76
     - 55.87
     - ``READ_STATUS``
     - 31, 30, 28, 26, 25, 23, 22
   * - ``bist_fault`` (both runs)
     - 51
     - 37.37
     - ``BIST``
     - 31, 30, 26, 23

The check is the same in every run (``s_axis_tready high in the cycle after
stopping command``). In all but ``reset_min`` and ``bist_fault`` the
staging writes before that command had been rejected as well, 641 of them
in most runs, 649 in ``random``, 3,137 in ``workload`` and 3,201 in
``swap``.

The new bench on the release 1.3 RTL
------------------------------------

On the RTL with ECO 1 alone, every new run fails, as do the three older runs
whose rejected commands now include barred ones. The nine runs that send no
header bits pass.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Run
     - Edge
     - First check that fired
   * - ``header_bits``
     - 525
     - status beat with 13 rejected commands, 65 expected. Only the 13
       undefined opcodes were rejected, and the 52 barred staging commands
       were obeyed
   * - ``header_clear``
     - 549
     - ``s_axis_tready low with 3 credits held``, a barred stopping command
       among the errors before the status read stopped the ingress
   * - ``header_flow``
     - 1,599
     - ``s_axis_tready low with 1 credits held``, a barred stopping
       command between tuples
   * - ``header_back_to_back``
     - 462
     - ``s_axis_tready low with 0 credits held``, the barred ``SWAP`` before
       the valid one
   * - ``header_after_reset``
     - 492
     - status beat with 0 rejected commands, 1 expected, after the barred
       mask write at R+5
   * - ``header_saturation``
     - 957
     - ``s_axis_tready low with 2 credits held``, a barred stopping command
       early in the stream
   * - ``readback,status_clear``
     - 3,327
     - ``s_axis_tready low with 6 credits held``
   * - ``malformed``
     - 1,318
     - ``s_axis_tready low with 3 credits held``
   * - ``random +seed=1``
     - 14,855
     - ``s_axis_tready low with 6 credits held``

Mutants
-------

Each mutant changes one new line of ``spf_ingress.sv`` in a copy of the
patched sources, and was run against all 18 runs above. Every mutant but
one fails at least two new runs. The table gives the first check that fired
in ``header_bits`` (``header_flow`` for m13), and every run that fails.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - Mutant
     - Change
     - First check
     - Failing runs
   * - m01
     - bits 31 to 25 read as 30 to 25
     - status beat with 61 rejected, 65 expected
     - all six new runs, ``status_clear``
   * - m02
     - bits 31 to 25 read as 31 to 26
     - status beat with 61 rejected, 65 expected
     - all six new runs, ``status_clear``
   * - m03
     - bits 31 to 25 read as 31 to 24
     - counter read with ``clear`` taken as rejected (``s_axis_tready high
       in the cycle after stopping command 30``)
     - all six new runs and nine older ones
   * - m04
     - bits 23 to 19 read as 23 to 20
     - status beat with 61 rejected, 65 expected
     - all six new runs, ``status_clear``, ``malformed``
   * - m05
     - bits 23 to 19 read as 22 to 19
     - status beat with 61 rejected, 65 expected
     - all six new runs, ``status_clear``
   * - m06
     - bits 23 to 19 read as 23 to 18
     - the first ``SWAP``, whose ignored column field had bit 18 set, taken as
       rejected
     - all 18 runs
   * - m07
     - term of bits 23 to 19 dropped
     - status beat with 45 rejected, 65 expected
     - all six new runs, ``status_clear``, ``malformed``
   * - m08
     - ``clear`` term dropped
     - status beat with 61 rejected, 65 expected
     - all six new runs, ``status_clear``, ``malformed``
   * - m09
     - bit 6 OR (bits 5 AND 4) as bit 6 AND (bits 5 AND 4)
     - counter read with ``clear`` rejected, as m03
     - all six new runs and nine older ones
   * - m10
     - bits 5 AND 4 as bits 5 OR 4
     - ``SWAP`` with ``clear`` obeyed (``s_axis_tready low with 3 credits
       held``)
     - all six new runs, ``status_clear``
   * - m11
     - bits 6 and 5 swapped
     - ``BIST`` with ``clear`` obeyed, as m10
     - all six new runs, ``status_clear``
   * - m12
     - inversion of the read opcodes dropped
     - status beat with 61 rejected, 65 expected
     - all six new runs and nine older ones
   * - m13
     - ``s_axis_tuser`` term dropped
     - match beat differs (a tuple with bits 31 to 19 set gets bit 7 of
       column 0 set)
     - ``header_flow``, ``header_saturation`` and ten older runs
   * - m14
     - forced bit 7 dropped from the beat registers
     - status beat with 13 rejected, 65 expected
     - all six new runs, ``status_clear``, ``malformed``, ``random``
   * - m15
     - forced bit 7 dropped from the stop decode
     - barred ``SWAP`` stops the ingress (``s_axis_tready low with 0 credits
       held``)
     - all six new runs, ``status_clear``, ``malformed``, ``random``
   * - m16
     - bit 7 forced with AND for OR
     - status beat with 13 rejected, 65 expected
     - all six new runs and ten older ones
   * - m17
     - bit 6 forced in place of bit 7
     - opcode 0x00 with bit 21 taken in as 0x40 and obeyed as
       ``READ_STATUS``, which stopped the ingress
     - all six new runs, ``status_clear``, ``malformed``, ``random``
   * - m18
     - bit 6 as bits 6 OR 7 in the read opcodes
     - survives
     - none
   * - m19
     - ``clear`` taken from bit 23
     - status beat with 61 rejected, 65 expected
     - all six new runs, ``status_clear``, ``malformed``

The older runs in the table are those of this bench, whose shared rejected
command now includes barred ones.

m18 is equivalent. It changes ``header_bad`` only for a beat with opcode
bit 7 set, and ``header_bad`` is read nowhere but in the OR with that bit.
The ingress of m18 was synthesized and compared with the patched RTL of the
module by the equivalence checker, which found them equal. The same check
of m10 found a difference, at ``header_bad``.

Points to note
--------------

The release 1.2 paragraph of *Pauraque-SPF interface*, Readback packets,
still says that the status beat of a ``BIST`` command leaves both error
counts unchanged whatever its ``clear`` bit. From release 1.4 a ``BIST``
with ``clear`` is rejected and returns no status beat. The bench follows
Command beats.

No RTL behaviour was found that differs from the interface. A barred command
still loads ``write_row`` and ``write_data`` in the decoder, as an undefined
opcode does, with no write strobe.

The bench's root function grows from 23.8 MB of C++ in release 1.3 to
33.6 MB. Sign-off compiles such long functions without optimization, and so
did the Verilator build above (about three minutes). Compiled at ``-O1`` it
had not finished after 30 minutes and was stopped.

Sign-off runs
-------------

The limits allow the design file at most 12 bench runs, and release 1.3
used all 12, so the design file of ECO 2 appends the new tests to four of
them: ``malformed,header_bits,header_clear``,
``after_stop,header_flow,header_back_to_back``,
``reset_traffic,header_after_reset`` and
``readback,status_clear,header_saturation`` (each test applies its own
reset). With six runs of their own the sign-off design check failed (18
runs, at most 12). In the combined form the sign-off bench check passed, 15
of 15 items, and so did the whole sign-off bench, coverage and mutant
checks of ``spf_top_eco2`` (mutants: the two known survivors 91 and 109,
in the collector and the BIST sequencer, as before). The longest run is
``readback,status_clear,header_saturation``, 161,669 cycles, 12.4 s with
sign-off's options.

Not run
-------

The four-state bench was not run on the ECO 2 sources. The bench runs on
the RTL only: the routed ECO 2 top is covered by the equivalence proofs and
the scan simulations of run record eco2-03, not by this bench. Mutants were
made of the new ingress lines alone. The bench's main generated C++ file
grew from 23.8 to 33.6 MB; compiled with optimization it was still
compiling after 30 minutes and was stopped, while sign-off's build, which
compiles long functions unoptimized, took about three minutes.
