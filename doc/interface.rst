Pauraque-SPF interface
======================

Pauraque-SPF filters tuples against up to ``QUERIES`` range queries at once
(64 in this build, set in package ``spf_pkg``). Tuples arrive four to a beat
on ``s_axis`` and leave as one match beat on ``m_axis`` for every tuple beat,
in order. Configuration, the query-set swap, memory BIST and readback use
command beats on the same input stream. Everything on this page is seen at
the top-level ports, and a testbench can be written from it alone.

All ports are synchronous to the rising edge of ``clk``. An edge is named by
the rising edge of ``clk`` at which a value is sampled. A handshake on an
AXI4-Stream port happens at an edge that samples both ``tvalid`` and
``tready`` high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 1.35 GHz in functional and BIST use, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, at least 16 cycles long
   * - ``s_axis_tdata``
     - in
     - 512
     - Tuple beat: four slots of 128 bits. Command beat: see `Command beats`_
   * - ``s_axis_tkeep``
     - in
     - 64
     - Tuple beat: 16 bits a slot, all set (slot holds a tuple) or all clear (slot empty). Ignored on command beats
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 marks a command beat, 0 a tuple beat
   * - ``s_axis_tlast``
     - in
     - 1
     - Tuple beat: end of packet, copied to the match beat. Ignored on command beats
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     - A register ANDed with ``rst_n``, so that no beat is accepted at an edge that samples reset
   * - ``m_axis_tdata``
     - out
     - 256
     - Match beat: slot k at bits 64k+63 to 64k. Readback beat: see `Readback packets`_
   * - ``m_axis_tkeep``
     - out
     - 32
     - Match beat: 8 bits a slot, all set where the tuple slot held a tuple. Readback beat: all set
   * - ``m_axis_tuser``
     - out
     - 1
     - 1 marks a readback beat, 0 a match beat
   * - ``m_axis_tlast``
     - out
     - 1
     - Match beat: copy of the tuple beat's ``s_axis_tlast``. Readback beat: set on the last beat of the packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - From a register
   * - ``m_axis_tready``
     - in
     - 1
     -
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test. Static in functional and BIST use. ``scan_out`` is low while it is 0
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains. Static (0) in functional and BIST use
   * - ``scan_in``
     - in
     - 76
     - Chain inputs: chains 0 to 11 in the top, chains 12+16n to 27+16n in lane n
   * - ``scan_out``
     - out
     - 76
     - Chain outputs, numbered as ``scan_in``

Tuple beats
-----------

A tuple beat (``s_axis_tuser`` = 0) holds four slots. Slot k holds the six
20-bit dictionary codes of one tuple, column c at bits 128k+20c+19 to
128k+20c. Bits 128k+127 to 128k+120 are ignored.

.. list-table::
   :header-rows: 1

   * - ``s_axis_tkeep`` bits 16k+15 to 16k
     - Slot k
   * - all set
     - holds a tuple, which is filtered and counted
   * - all clear
     - empty
   * - any other pattern
     - malformed: treated as empty and counted in the status field ``malformed_slots``

Every tuple beat gives exactly one match beat, empty slots included, in the
order the tuple beats were accepted.

Filtering
---------

The active query set consists of, for each column c (0 to 5), an accept
matrix ``A[c]`` of 256 rows of ``QUERIES`` bits, an edge matrix ``E[c]`` of
256 rows of 2 x ``QUERIES`` bits, a low bound ``lo[c][q]`` and a high bound
``hi[c][q]`` of 12 bits for each query q, and the active query mask ``M`` of
``QUERIES`` bits.

For a code x of column c, let b = x[19:12] and r = x[11:0], and for query q let
a = ``A[c][b][q]``, l = ``E[c][b][q]`` and u = ``E[c][b][QUERIES+q]``. The
column result is::

    col[c][q] = a | ((l | u) & (!l | r >= lo[c][q]) & (!u | r <= hi[c][q]))

Both comparisons are unsigned and inclusive. The match bit of query q for a
tuple in a slot that holds one is::

    match[q] = M[q] & col[0][q] & col[1][q] & ... & col[5][q]

For an empty or malformed slot every match bit is 0.

Software encodes an inclusive range [L, H] of 20-bit codes for query q and
column c as follows (bL = L[19:12], bH = H[19:12]):

* rows bL < b < bH have a = 1 and l = u = 0,
* if bL = bH, row bL has a = 0, l = u = 1, with ``lo`` = L[11:0] and ``hi`` = H[11:0],
* otherwise row bL has l = 1 with ``lo`` = L[11:0], and row bH has u = 1 with ``hi`` = H[11:0],
* every other row has a = l = u = 0.

A column without a predicate for query q has a = 1 in every row. The encoding
gives exactly the codes L to H, an equality predicate (L = H) included.

Match beats
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``m_axis_tdata`` bits 64k+63 to 64k
     - match bits of slot k, query q at bit 64k+q. Bits 64k+63 to 64k+``QUERIES`` are 0
   * - ``m_axis_tkeep`` bits 8k+7 to 8k
     - all set if slot k held a tuple, else all clear
   * - ``m_axis_tlast``
     - copy of the tuple beat's ``s_axis_tlast``
   * - ``m_axis_tuser``
     - 0

Command beats
-------------

A command beat (``s_axis_tuser`` = 1) is a single beat. Its ``s_axis_tkeep``
and ``s_axis_tlast`` are ignored, and it does not end or start a tuple
packet.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Field
   * - 7 to 0
     - ``opcode``
   * - 15 to 8
     - ``index``: matrix row (0 to 255) or query (0 to ``QUERIES`` - 1)
   * - 18 to 16
     - ``column`` (0 to 5)
   * - 24
     - ``clear`` (``READ_COUNTERS`` and ``READ_STATUS`` only)
   * - 511 to 256
     - ``payload``

Payload bits above those that the opcode uses are ignored. Bits 255 to 32
are ignored. Bits 31 to 19 are header bits that must be
zero, but for ``clear`` (bit 24) of ``READ_COUNTERS`` and ``READ_STATUS``.
From release 1.5, a command beat with any other of these bits set, whatever
its opcode, is barred. It is rejected (see below) and has no effect of any
kind: no staging write, mask load, swap, BIST, readback or clear. A barred
beat with a stopping opcode holds ``s_axis_tready`` low for exactly two
cycles after the edge that accepts it (see `Stopping commands and the
ingress`_). Release 1.3 and earlier ignore bits 23 to 19 and 31 to 25, and
``clear`` of every other command, and obey such a command as if those bits
were 0.

Release 1.4 rejected a barred beat without stopping the ingress. That rule
put the header check on the path from the ``s_axis_tdata`` ports to the
ingress's stop decode, and release 1.4 did not sign off at 1.35 GHz. Its
rule is withdrawn and release 1.4 is not for use. It stays buildable from its
tag.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Opcode
     - Name
     - Stops ingress
     - Action
   * - 0x01
     - ``STAGE_ACCEPT``
     - no
     - Staging accept matrix of ``column``, row ``index`` := ``payload`` bits ``QUERIES``-1 to 0
   * - 0x02
     - ``STAGE_EDGE``
     - no
     - Staging edge matrix of ``column``, row ``index`` := ``payload`` bits 2 x ``QUERIES``-1 to 0 (lower-bound flags of queries 0 to ``QUERIES``-1, then upper-bound flags)
   * - 0x03
     - ``STAGE_BOUNDS``
     - no
     - Staging bounds of query ``index`` := ``payload`` bits 143 to 0. Column c's ``lo`` is at bits 24c+11 to 24c and its ``hi`` at bits 24c+23 to 24c+12
   * - 0x04
     - ``STAGE_MASK``
     - no
     - Staging query mask := ``payload`` bits ``QUERIES``-1 to 0
   * - 0x10
     - ``SWAP``
     - yes
     - Copies the whole staging set (both matrices of every column, all bounds, the mask) into the active set
   * - 0x20
     - ``BIST``
     - yes
     - Tests all 61 memories, clears the active query mask, and returns one status beat
   * - 0x30
     - ``READ_COUNTERS``
     - yes
     - Returns the match counters; with ``clear`` = 1 each counter is cleared as it is read
   * - 0x40
     - ``READ_STATUS``
     - yes
     - Returns one status beat; with ``clear`` = 1 the status fields ``malformed_slots`` and ``rejected_commands`` restart from 0 as the beat is queued (release 1.2 and later)

A command with any other opcode, a ``STAGE_ACCEPT`` or ``STAGE_EDGE`` with
``column`` above 5, a ``STAGE_BOUNDS`` with ``index`` of ``QUERIES`` or more,
or (from release 1.5) a barred command is rejected: it has no effect and is
counted once in the status field ``rejected_commands``, and every status beat
of a ``READ_STATUS`` accepted after it includes that count. A rejected
command does not stop the ingress, but for a barred one with a stopping
opcode. ``STAGE_BOUNDS`` ignores ``column``, and ``STAGE_MASK`` and the
stopping commands ignore ``index`` and ``column``.

The staging set is written only by ``STAGE_*`` commands and by BIST, and read
only by ``SWAP``. A swap leaves it unchanged, so a second swap copies the same
set again.

Stopping commands and the ingress
---------------------------------

When a stopping command is accepted at edge H, ``s_axis_tready`` is low in
the cycle after H, so no beat is accepted after it until the command has
taken effect. The next value of ``s_axis_tready`` is computed from the beat
at the port in the cycle that accepts it.

From release 1.5, a barred command with a stopping opcode (see `Command
beats`_) is accepted at H like any stopping command, and ``s_axis_tready`` is
low in the two cycles after H and high again after edge H+2, unless the
credit limit or a reset holds it low. No beat is accepted at H+1 and H+2.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - ``s_axis_tready`` rises again
   * - ``SWAP``
     - once the whole new set is active, so the first tuple accepted afterwards is filtered with the new set
   * - ``BIST``
     - once the status beat that reports the run has entered the output queue: sampled high again at edge H+7,718, unless the credit limit holds it low
   * - ``READ_COUNTERS``, ``READ_STATUS``
     - once the last beat of the readback packet has entered the output queue: with ``m_axis_tready`` high from H, sampled high again at H+5 (``READ_STATUS``) or H+20 (``READ_COUNTERS``) when every earlier beat was handshaked before H, and at most 5 edges later otherwise; the credit limit can hold it longer

A readback is taken after the match beats of every tuple accepted before the
command have been counted and queued, and no tuple is accepted until the
packet has been queued. Counters therefore hold still while they are read,
a read with ``clear`` is atomic, and the counts cover exactly the tuples
accepted before the command. The same holds for the two error counts of a
status beat. A readback packet leaves ``m_axis`` after the
match beats of all earlier tuple beats and before those of all later ones.

The swap stall, the number of edges after H at which ``s_axis_tready`` is
sampled low, is exactly 260 while ``m_axis_tready`` stays high, against the
limit of 350. A BIST command's status beat enters the output queue at edge
H+7,716 (the status field ``bist_cycles`` reads 7,716) and is handshaked at
H+7,718 while ``m_axis_tready`` is high, against the limit of 16,000 cycles.

Readback packets
----------------

Readback beats have ``m_axis_tuser`` = 1 and ``m_axis_tkeep`` all set, and
``m_axis_tlast`` marks the last beat of a packet.

``READ_COUNTERS`` returns ``QUERIES``/4 beats (16). Beat j holds the counters
of queries 4j to 4j+3, query 4j+i at bits 64i+47 to 64i. Bits 64i+63 to
64i+48 are 0.

``READ_STATUS`` and ``BIST`` return one status beat:

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Bits
     - Field
     - Value
   * - 63 to 0
     - ``active_mask``
     - active query mask ``M``, zero above ``QUERIES``-1
   * - 124 to 64
     - ``bist_fail``
     - fail flag of memory m (see `Memory numbering`_) at bit 64+m, from the last BIST run
   * - 127 to 125
     - reserved
     - 0
   * - 143 to 128
     - ``bist_cycles``
     - edges from the last BIST command's handshake to the edge at which its status beat entered the output queue
   * - 159 to 144
     - ``swap_stall``
     - stall of the last swap, as defined above
   * - 175 to 160
     - ``malformed_slots``
     - tuple slots with a malformed ``tkeep`` pattern, saturating at 65,535
   * - 191 to 176
     - ``rejected_commands``
     - rejected command beats, saturating at 65,535
   * - 199 to 192
     - ``queries``
     - ``QUERIES``
   * - 200
     - ``bist_ran``
     - a BIST run has completed since reset
   * - 255 to 201
     - reserved
     - 0

All status fields but ``queries`` are 0 after reset. ``bist_fail`` and ``bist_cycles`` are
cleared when a BIST command starts.

From release 1.2, a ``READ_STATUS`` with ``clear`` = 1 returns its status
beat as with ``clear`` = 0, and ``malformed_slots`` and ``rejected_commands``
then restart from 0 at the edge at which that beat enters the output queue.
The beat reports exactly the malformed slots and rejected commands of the
beats accepted before the command, a saturated count reading 65,535, and the
next status beat reports exactly those of the beats accepted after it. A
status read with ``clear`` = 0, the status beat of a ``BIST`` command and
``READ_COUNTERS`` leave both counts unchanged. In releases 1.2 and 1.3 a
``BIST`` with ``clear`` = 1 runs as one with ``clear`` = 0; from release 1.5
it is barred (see `Command beats`_). In release 1.1 the ``clear`` bit of
``READ_STATUS`` is ignored, and only a reset clears the two counts.

Match counters
--------------

Each query has a 48-bit match counter, cleared by reset. For every match beat
it is increased by the number of slots whose final match bit for the query
is 1, and it wraps at 2^48. Swap and BIST leave the counters unchanged.

Memory numbering
----------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Number m
     - Words x bits
   * - lane n, column c, accept matrix
     - 12n + c
     - 256 x ``QUERIES``
   * - lane n, column c, edge matrix
     - 12n + 6 + c
     - 256 x 2 ``QUERIES``
   * - staging, column c, accept matrix
     - 48 + c
     - 256 x ``QUERIES``
   * - staging, column c, edge matrix
     - 54 + c
     - 256 x 2 ``QUERIES``
   * - staging bounds
     - 60
     - 64 x 256

BIST
----

BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
at the clock rate on every memory over its own depth, with all-zero and
all-one words. It runs in three power groups in turn: lanes 0 and 1, lanes 2
and 3, then the staging memories. A memory whose read data ever differs from
the expected word has its ``bist_fail`` bit set. BIST overwrites every memory,
lane and staging alike, and clears the active query mask, so every match bit
is 0 until the staging set has been written again and swapped. The bounds
held in flip-flops and the staging mask are not changed by BIST.

Latency and throughput
----------------------

A tuple beat accepted at edge H is handshaked on ``m_axis`` at edge H+6 when
every earlier beat has been handshaked by edge H+5 and ``m_axis_tready`` is
high at H+6. A beat accepted at
edge H is handshaked at most 7 edges later (edge H+7) when ``m_axis_tready``
is sampled high at every edge from H to its handshake, the edge H included,
also after an earlier stall of ``m_axis``. A beat accepted at an edge that
samples ``m_axis_tready`` low shares that stall and can take 8. The block accepts one tuple beat every cycle (four tuples) for as
long as ``m_axis_tready`` is high.

The output queue and the path to it hold 8 beats. A credit counter in the
ingress allows at most 8 beats that have been accepted or generated but not
yet handshaked on ``m_axis``. A tuple beat takes a credit when it is accepted,
a readback beat when it enters the queue, and each returns it one cycle after
its ``m_axis`` handshake. The count is the length of the loop from acceptance
to handshake (6) plus the handshake register and the return (2), so a full
queue never forces a lane to stall and an ``m_axis`` stall is absorbed.

Reset
-----

``rst_n`` must be held low for at least 16 consecutive edges. Let L be the
first edge that samples it low and R the first edge that samples it high
again.

* ``s_axis_tready`` is low from before edge L until after edge R+3. Its
  register is cleared at every edge that samples ``rst_n`` low, and the
  port is ANDed with ``rst_n``, so no ``s_axis`` handshake happens at an edge
  that samples ``rst_n`` low. It is first high in the cycle after edge R+4,
  and the first beat can be accepted at edge R+5.
* ``m_axis_tvalid`` is low after edge L+1, because its register and the
  output queue are cleared from the top's reset register, which samples
  ``rst_n`` at L. A beat handshaked on ``m_axis`` at or before L+1 is
  delivered. Every beat accepted before L and not handshaked by L+1 is
  discarded, and every command accepted before L that has not completed is
  abandoned. A staging write accepted before L is kept (the staging mask is
  then cleared, as below).
* Reset clears the active query mask, the staging mask, every match counter
  and status field, the output queue and every pipeline stage. The contents
  of the 61 memories and the bounds flip-flops are kept, but the active mask
  is 0, so no output depends on them until the next swap.

Reset reaches the lane registers three edges after L, through the top's
reset register, one register stage per lane in the top and one at the lane
edge, and one edge of reset clears every stage. The minimum of 16 edges keeps
a wide margin over those 4 edges for the chip's own reset distribution.

Resources shared by requests
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Staging write, then ``SWAP``
     - The swap copies every staging write accepted before it
   * - Two writes to one staging row
     - The later one is kept
   * - ``SWAP`` and tuples
     - Tuples accepted before the swap use the old set, tuples after it the new set, none a mixture
   * - Counter increment and ``READ_COUNTERS``
     - The counts cover exactly the tuples accepted before the command. With ``clear``, counts of later tuples start from 0
   * - Error counts and ``READ_STATUS``
     - The beat covers exactly the beats accepted before the command. With ``clear`` (release 1.2 and later), counts of later beats start from 0
   * - ``BIST`` and tuples
     - Tuples accepted before the command are filtered and counted with the old set. Tuples accepted after it match nothing until the next swap
   * - ``BIST`` and staging
     - BIST destroys the staging contents. Staging writes accepted after the BIST command are kept
   * - Backpressure and readback
     - Each readback beat waits for a credit. A long ``m_axis`` stall delays the packet and does not lose a beat
   * - Reset and traffic
     - As in `Reset`_
   * - Command beat inside a tuple packet
     - Allowed. Framing of the tuple packet by ``tlast`` is unchanged

Test
----

In scan test ``test_mode`` is 1 and ``clk`` runs at 100 MHz. With
``scan_en`` = 1 every flip-flop shifts, chain i from ``scan_in[i]`` to
``scan_out[i]``. The scan map lists each chain's length and its first and
last flip-flop. Each chain inverts an odd or even number of times, as the map
states. ``scan_en`` and ``test_mode`` are never registered inside the block.
