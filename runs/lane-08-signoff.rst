Lane run 08: whole sign-off of the routed lane
==============================================

The routed lane of run 07 (``6_final.def`` and ``6_final.gds``) went through
every sign-off check once, with ``patience = 3`` in the lane configuration.
At the default patience, a timing run alone had its slow corner timer stopped
after 102 s, before it wrote its report, and the checks of the constraints
later took 676 s on a busy machine. The whole run took about 14 minutes, and
the one reading of memory taken during it showed 15 GB in use on the machine.

::

    SIGNOFF FAIL spf_lane (not signed off): 15 passed; failed: mutants, equiv, rtl, structure,
    crossings, macros, grid, antenna, power, lvs; open: gatesim, ir, drc, record

Nine of the failed checks failed on one item only, a row of the pending list
that covered the lane and the top alike while nothing under it failed in the
lane. Those rows now name the top alone. The checks that really fail are
these:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - drc
     - ``rule/V1.S.3``
     - 53 markers in the 63 of 312 windows checked
   * - ir
     - ``drop/VDD``, ``drop/VSS``
     - 1.054% (7.38 mV) and 0.864% (6.05 mV), 0.8% allowed
   * - gatesim
     - ``bist_fault`` on the synthesized and the final netlist
     - BIST reports ``bist_fail`` 0 where the model expects a failure
   * - mutants
     - ``all``
     - 76.7% caught (23 of 30), 85% needed
   * - record
     - ``runs/signoff.csv``
     - the lane has no recorded run

::

    fail rule/V1.S.3: 53 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm'
      at (49.48, 32.69) in spf_lane, (54.47, 60.46) in spf_lane, (101.32, 46.15) in spf_lane and 50 more
    fail drop/VDD: 1.054 % (at most 0.8), 7.38 mV at clkbuf_leaf_250_clk (228.744, 116.37)
    fail drop/VSS: 0.86414 % (at most 0.8), 6.05 mV at hold9998 (143.559, 116.1)
    fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)

Five of the six V1 markers that were looked at lie 0.12 um east of an M5
strap, where a signal V1 comes corner to corner with a V1 of the stack that
joins the M1 rails to the strap. The sixth lies on a strap. The router's own check reported no violation there.

The worst drop of both supplies is in the top rows of the channels between
the macros (columns 5 and 3). Only one M5 strap of each supply crosses the
5.8 um of row in a channel. The next one to the west runs in the gap between
the rows and the accept macro, so the west end of each rail is fed from
4.5 um away along the 18 nm M1 rail. Why the top rows drop more than the rows
below them was not found.

The gate-level ``bist_fault`` run does not depend on the layout, because it
fails on the synthesized netlist too. In the flattened netlist the macro is
named ``u_g_column[3].u_column.u_edge_ram.u_macro``, so the stuck-bit pattern
``u_lane2.g_column[3].u_column.u_edge_ram`` of the macro model matches no
instance and no bit is stuck. The surviving mutants sit in the collars'
test-read tracking, the all-ones reduction, single bounds bits, a clock gate
input and the BIST controller, which the lane bench does not observe.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow, func and bist / shift
     - +11.4 ps / +3,252 ps
   * - hold slack, fast
     - +9.1 ps
   * - clock arrival at the registers, SS / TT / FF
     - 208.8 / 152.7 / 121.8 ps
   * - clock skew, clock slew, port skew
     - 18.5 ps, 28.9 ps, 9.9 ps
   * - router violations, V1.S.3 markers, markers of stock rules
     - 0, 53, 27,026
   * - die, core
     - 29,615 um2, 28,822 um2
   * - cells placed, cell area, macro area
     - 39,776, 7,533 um2, 12,640 um2
   * - utilization
     - 70.5%
   * - power, of it the macros
     - 101.3 mW, 84.3 mW
   * - IR drop, VDD
     - 1.054% (7.38 mV)

Equivalence
-----------

``make equiv-lane`` proved the routed netlist of run 07 equal to the RTL in
about 6 s, with ``scan_en`` held at 0 and ``scan_out`` taken out of both
designs. The checker's verdict was EQUIVALENT (exit 0), in mode replace with
registers free.

Not checked
-----------

The drc deck ran on 63 of the 312 windows of the die, so the whole die holds
more V1.S.3 markers than the 53 counted. The run was not made with
``--record``. The pending rows were rewritten after the run, so the verdict
that they give was not seen in a whole run.
