Mutants run 01: a collector bench for the lost carry, and the second take of the BIST fail flags
================================================================================================

The mutant check of run top-33 leaves two control mutants of the top alive:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Status before this run
   * - 91
     - ``u_collector.carry_valid`` stuck at 0 (``rtl/spf_collector.sv``, line 133)
     - no top-level run counts far enough
   * - 109
     - the case match for ``LANES_LOW`` stuck at 1 in the logic of
       ``u_bist_seq.bist_fail``, which takes the fail flags of lanes 0 and 1
       again at the end of the other two groups
     - believed equivalent, not proved

Collector bench
---------------

``tb/spf_collector_tb.sv`` drives ``spf_collector`` alone. It stands in for
the ingress (credit counter, stop and resume), the lanes (match results four
edges after ``tuple_beat``, as in the specification's pipeline table), the
command decoder (read pulses one edge after the command) and the end of a
BIST run. It checks every ``m_axis`` beat against its own model of the match
counters, the active query mask and the status word (*Pauraque-SPF
interface*, Match counters, Readback packets and Stopping commands), the
hold rule under ``m_axis_tready`` low, and the credit count at each
``readback_done``.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it drives and checks
     - Time
   * - ``carry``
     - 4,405,000 beats, a read below 2^24, four reads each started at the
       edge after a beat that took a count past 2^24 (15 queries, then one
       at a time), a read with 30 queries past 2^24, a read with clear, and
       reads after the clear
     - 9.2 to 11.0 s here, 7.1 to 9.4 s under sign-off
   * - ``traffic +seed=1``
     - 150,000 random beats with gaps, ``m_axis`` stalls, counter and status
       reads, mask loads, BIST ends and resets
     - 0.6 to 0.8 s

Both runs pass on the RTL, the carry run for seeds 1 to 3 and the traffic
run for seeds 1 to 6, 17 and 123. The make fragment ``tb/collector.mk`` adds
the target ``sim-collector``, which builds the bench from
``tb/spf_collector_bench.f`` and runs both.

The clock runs at a constant half period of 0.370 ns, because a half period
read from the plusarg made the simulator run about five times slower. A run
asked for another period fails::

    [edge 0] MISMATCH period 1.000 ns asked, this bench runs at 0.740 ns only
    BENCH FAIL

What mutant 91 needs
~~~~~~~~~~~~~~~~~~~~

Counting past 2^24 alone does not show the mutant. The collector loads the
carry into the upper counter bits one edge after the lower bits, and
``carry_valid`` only keeps a readback from starting while that carry is
pending. The mutant therefore loses a carry only when the beat that takes a
count past a multiple of 2^24 is the last one before a read. A copy of the
bench without the four reads after a crossing passed on the mutant.

Seen to fail
~~~~~~~~~~~~

A copy of the collector with ``carry_valid <= 1'b0`` in place of its load,
built with the bench, fails the carry run at the first read after a
crossing, and passes the traffic run::

    [edge 4289604] carry: beat 4260933 took 15 queries past 2^24, read at the next edge
    [edge 4289614] counter beat 0: word 0 is 0000000000000003, expected 0000000001000003
    [edge 4289614] MISMATCH counter beat 0: tdata differs from the model
    BENCH FAIL

Sign-off mutant check with the bench
------------------------------------

A copy of ``signoff/spf_top.toml`` with the bench as an ``[[extra_bench]]``
(top ``spf_collector_tb``, runs ``+test=carry`` and ``+test=traffic
+seed=1``) was run with ``--only bench,mutants``. The command did not refuse
the bench, and the bench check passed (15 of 15 items). The bench check
itself runs only the design's own 12 runs.

The mutant check built the bench from the RTL files beside the mutated
design, which is one flat ``spf_top`` with every mutant behind a select. The
bench's ``spf_collector`` is therefore the unchanged module, and no mutant
reaches it. Mutant 91 survived again, and the repeat of its last run
(``mutants/runs/91.log.cmd``, the carry run with ``+signoff_mutant=91``)
passes in 7.1 s. The draw did not change: ``mutants.csv`` is the same as in
run top-33, line for line, with 30 of 30 caught and 18 of 20 control mutants
caught (one proved equivalent, 91 and 109 survivors), in 770 s.

The next answer would be a run of the top-level bench that reaches the same
point. Each beat adds at most 4 to a counter, so a crossing needs at least
4,194,304 beats. The top-level bench built by sign-off ran 100,000
workload beats at about 13,500 edges a second, so such a run would take
about 310 s, and sign-off gives each run 41 s of CPU time. It was not
written.

Mutant 109
----------

A copy of ``spf_bist_seq`` with the take of ``lane_fail_q`` bits 0 to 23 moved
out of the ``LANES_LOW`` item, so that it runs at the end of every group, was
synthesized and compared with the RTL of the module by the equivalence
checker from reset (``rst_n`` at 0 for one edge). It is not equal::

    the designs differ at bist_fail[10] in frame 52

At the module's ports ``lane_fail`` is free, so the second take differs as
soon as the fail flags of lanes 0 and 1 change after their own group. In the
top they cannot by reasoning: a collar sets its flag only on a check from its
own lane's controller, the controllers of lanes 0 and 1 start only at the
start of their group, and ``bist_done`` of a lane rises one edge after its
last check. By the same reasoning no run of the top can show the difference.

The same comparison of the whole top with its four lanes (141,319 cells
synthesized, memories as boxes, 16 edges of reset, ``scan_en`` and
``test_mode`` at 0) ended undecided after 23 minutes::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1393 s;
    no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold
    with unset_registers: chosen_after_reset

The top-level comparison was run twice more with a budget of 3,600 s, with
the registers that no reset sets allowed any value chosen after the reset,
as the checker's own hint proposed, and ``scan_en`` and ``test_mode`` at 0.
The first took the mutant synthesized with its registers free, the second
exactly the netlist of the earlier run (registers kept as written, each
storing its true value). Both ended undecided, after 40.5 and 41 minutes,
when the search for a relation between the registers used up its share of
the budget (at 2,432 and 2,468 s), with about 122,000 compare points left
open and no difference found. About 50,000 data registers have no reset, and
equality here needs an invariant (the controllers of lanes 0 and 1 idle
after their group) rather than a pairing of registers, which such a search
may not find at this size.

Mutant 109 therefore stays believed equivalent and not proved.

Not run
-------

* The bench is not listed in ``signoff/spf_top.toml``, since it adds no
  caught mutant there and its carry run adds about 7 s to every mutant.
* The end of a BIST run is driven 40 edges after the command, with
  ``bist_cycles`` held still, so the figure's capture edge is not checked
  here.
* A proof of ``spf_bist_seq`` alone under the assumption that the fail
  flags of lanes 0 and 1 hold still after their group was not written; it
  would rest on that assumption rather than prove the top.
