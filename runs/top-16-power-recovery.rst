Top run 16: SLVT in the setup repair, power recovery after it
=============================================================

Run 15 without SLVT buffers left 342 endpoints up to 69 ps short on LVT
buffer chains. This run let the setup repairs use SLVT again and, after the
tree, called the repair's power recovery (``-recover_power 100`` with a
20 ps setup margin) before a hold repair with SLVT buffers and inverters
barred. The flow ran from the floorplan, since the list of barred cells
changed.

Figures from the tree step's log (flow estimate, slow corner, flow mode):

.. list-table::
   :header-rows: 1

   * - Step after the tree
     - SLVT standard cells
     - Setup WNS
   * - before repair
     - 9,760 of 62,717 (15.6%)
     - -
   * - after setup repair
     - 23,223 of 61,754 (37.6%)
     - -51.1 ps
   * - after power recovery
     - 23,223 of 61,754 (37.6%), unchanged
     - -51.1 ps
   * - after hold repair (2,360 buffers)
     - 23,222 of 64,225 (36.2%)
     - -51.1 ps, TNS -379 ps

The power recovery swapped nothing while paths missed. A scratch session on
this run's tree database then tried an own swap back: each SLVT cell, from
the one with the most slack down, becomes its LVT twin if every path through
it keeps 25 ps, and is swapped back otherwise. It swapped 16,222 cells in
10 s and left WNS at -47.1 ps and TNS at -332 ps (from -329.9 ps), which
would bring the share to about 11%. That swap is now ``flow/top/recover_vt.tcl``,
run after the hold repair (run 17).

The worst paths of this run at the tree, flow mode: ``scan_in`` ports to the
north lanes' ``scan_in`` pins (-47.1 ps: the ports stand on the south edge
below ``u_lane2`` and ``u_lane3``, so their first buffer is about 100 um away
in the spine, and each lane's own path from the pin to its first chain flop
takes about 185 ps), the swap stall counter and the rejected command counter
(-2 to -21 ps), the output clock gate enables (-6.4 ps) and
``s_axis_tready`` (-10.5 ps).
