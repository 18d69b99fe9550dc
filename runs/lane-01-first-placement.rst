Lane run 01: first placement
============================

The first lane layout was run on a netlist synthesized from the current RTL
with the project's synthesis script and constraints (27,924 cells, 13,012
flops, 17,928.7 um2 with macros). It went through the floorplan, macro
placement, taps, power grid, pins, scan flop swap, timing-driven global
placement, chain stitching, repair and detailed placement, and then through
global routing in a separate session to see the congestion.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, slow corner, all paths
     - -232.2 ps / -3,185 ps
   * - setup WNS / TNS, slow corner, scan_en and test_mode held at 0
     - +52.2 ps / 0
   * - hold WNS, fast corner, ideal clocks
     - -10.7 ps (scan_in[3] to its first flop)
   * - global route overflow
     - 11 gcell edges of one track each
   * - design area, utilization
     - 19,664 um2, 68.9%
   * - chains
     - 16, 813 or 814 flops each

Every failing setup path is the test_mode to scan_out feed-through that the
stitching adds (an AND gate per chain)::

    370.00  370.00 ^ input external delay
     16.98  386.98 ^ test_mode (in)
     70.16  458.70 ^ load_slew6622/Y (BUFx3_ASAP7_75t_R)
     82.26  574.49 ^ scan_out_gate_15/Y (AND2x2_ASAP7_75t_R)
    580.15 data arrival time, against 370 ps required

The flow constraints give test_mode and scan_out half the period each, so a
path from one to the other has no time at all. In every sign-off mode
test_mode is a constant and the path does not exist. A false path from
test_mode to scan_out in the flow mode of the lane constraints is needed, and
was asked for. No layout change can close it.

With the test controls held, the worst paths are the comparator registers of
columns 0 and 2 and the BIST fail flags of the edge collars, all with more
than 48 ps to spare. The scan_en buffer tree that the resizer built has about
1,500 buffers and inverters in 12 levels, and its SE endpoints arrive with
9 ps to spare at the 740 ps clock.

Congestion
----------

All 11 overflowing edges lie within 4 um of the lower west corner of the
edge macros of columns 1 and 4 (for example (63.8, 31.4) to (67.3, 35.3) um
beside the macro at x = 67.304). The tightest gcells were 110% full there.
The congestion report of the global router::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              422465         65891           15.60%             1 /  0 /  2
    M3              571018        215998           37.83%             0 /  1 /  4
    M4              429904         92409           21.50%             0 /  0 /  0
    M5              718955        184310           25.64%             0 /  1 /  4
    M6              459133         59764           13.02%             1 /  0 /  1
    Total          2601475        618372           23.77%             2 /  2 / 11

The read pins of the edge macro start at that corner. The placer had packed
read registers and result logic right up to the 0.54 um halo there, and the
cfg_edge wires from the pin edge turn into the channel at the same place.
The next run keeps the placer off that corner (run 02).

Not checked
-----------

The tap rule and the sign-off early checks were not run on this layout.
