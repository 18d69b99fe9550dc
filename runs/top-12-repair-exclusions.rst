Top run 12: setup repair without the unreachable paths, port buffers, grid
==========================================================================

Run 11 left 438 register paths open because the repair stopped early on two
groups of paths that no layout can close. This run changed four things at
once, all judged by the same ``--only timing,layout`` sign-off run.

* The feed-through from ``rst_n`` to ``s_axis_tready`` and the setup of
  ``scan_en`` are left out of the setup repair, after placement
  (``repair_timing.tcl``) and after the tree (``post_cts.tcl``). ``scan_en`` is
  free in the flow constraints but constant in every sign-off mode. Hold of
  the shift paths is still repaired.
* Every port gets a buffer (``DONT_BUFFER_PORTS = 0``), because sign-off
  failed 104 ports that met logic directly.
* ``clk`` and ``rst_n`` are drawn 0.032 um wide on M7.
* The M5 straps of the spine were placed at half the pitch (5.4 um a net),
  because the drop lay at the staging macros, which are fed through M5.

A trial on the same netlist had also taken the output data registers out of
the east region. The queue read select to those registers then missed by
99 ps instead of 60, so they stayed in the region.

With the two groups left out, the repair after placement reached::

    final |    4571 |   74517 |     4870 |      0 |    39 |    +0.1% |  -35.412 |     -574.4 |     33 | u_lane0/scan_in[1]

so the placed setup WNS is -35.4 ps (33 endpoints) against the target of
-37 ps, with the feed-through apart. Its placed slack is -365.6 ps once the
port buffers are in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup, func, SS (ns)
     - -0.202, 438 endpoints
     - -0.018, 5 endpoints
   * - ``rst_n`` to ``s_axis_tready``, SS (ns)
     - -0.158
     - -0.186
   * - hold, func (ns)
     - -0.018, 15 endpoints
     - -0.023, 11 endpoints
   * - port register skew, SS (ns)
     - 0.050, 41 registers
     - 0.065, 92 registers
   * - static drop, worst net
     - 4.28%
     - 2.53%
   * - ports that meet logic without a buffer
     - 104
     - 0
   * - global route overflow
     - 314
     - 772
   * - router violations
     - 0
     - 0

The remaining setup misses run from ``m_axis_tready`` to the queue count
(-18.4 ps). The hold misses are the scan inputs into the first flop of their
chain (``scan_in[9]`` to ``u_collector.g_entry[4].data[51]``, -23.2 ps). The
repair after the tree saw those paths meet with 5 ps in hand, so sign-off
reads them about 28 ps worse. The late port registers are the collector's
``m_axis`` output registers, clocked behind the output clock gates
(``m_axis_tkeep[14]`` at 514.4 ps against a mean of 449.3 ps).

Not checked: drc, lvs and the checks of a whole run.
