Lane run 14: clean whole sign-off
=================================

The routed lane of run 10 (the layout of run 13, unchanged) was run through
every sign-off check once more, with no lane row left in
``signoff/pending``, from commit 559b3e1 with the lane's files as they stand
at fb43b90::

    signoff run signoff/spf_lane.toml --out build/signoff/spf_lane

No other whole sign-off ran at the same time. The run took about 12 minutes.
The last lines of its log::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow, func and bist
     - +25.7 ps
   * - hold slack, fast
     - +7.2 ps
   * - static IR drop
     - 0.20% (1.42 mV)
   * - utilization, routed
     - 70.3%
   * - synthesized cells / registers
     - 27,915 / 13,012
   * - power at the workload (TT)
     - 101.3 mW, 84.3 mW of it in the 12 macros
   * - lines / branches / mutants caught
     - 100% / 100% / 93.3%
   * - router violations
     - 0

The not-applicable checks: ``frozen`` (no frozen layout is configured),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is
listed), ``levels`` (the lane holds no hardened block), ``goals`` (the lane's
configuration binds no goal) and ``faults`` (no fault is listed).

After this run the lane timing views were written again in the flow's mode
(``flow/lane/abstract.tcl``), so that each has arcs from the clock to the 16
``scan_out`` pins. The lane layout, netlist and GDS did not change, so this
verdict stands for them.

Run 15: the same lane after a new GDS merge
-------------------------------------------

The flow's final stage merged the lane GDS again during a top run, which
wrote a new date into the file, and the top's ``levels`` check then found no
lane verdict on that GDS. ``flow/lane/lane.mk`` now merges only when the
routed lane changes, and the whole lane sign-off ran once more on the current
GDS (same layout)::

    signoff run signoff/spf_lane.toml --out build/signoff/spf_lane
    SIGNOFF PASS spf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It ran beside a top layout run and took about 25 minutes.

Run 16: after the top's RTL change
----------------------------------

The lane's sign-off lists every RTL file of the design, so after commit
8790702 changed ``spf_swap`` and ``spf_top`` the top's ``levels`` check no
longer took the lane verdict. The whole lane sign-off ran once more on the
same layout: SIGNOFF PASS, 28 checks, same figures.
