Lane run 03: test controls untimed for setup
============================================

In runs 01 and 02 the resizer built a buffer tree of about 2,100 buffers and
inverters on scan_en, 12 levels deep, because the flow constraints time
scan_en at the mission clock with an input delay of half the period. The
SE endpoints then arrive with 9 ps to spare. In every sign-off mode scan_en
is a constant, so this speed is never used.

This run repeated run 02 with one line added to a scratch copy of the lane
constraints, for the flow mode only::

    set_false_path -setup -from [get_ports {scan_en test_mode}]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - scan_en tree cells
     - about 2,100
     - 854
   * - instances after repair
     - 37,470
     - 36,274
   * - design area
     - 19,669 um2
     - 19,579 um2
   * - setup WNS / TNS, all paths
     - -242.0 / -3,224 ps
     - -95.4 / -355 ps
   * - global route overflow (gcell edges)
     - 2
     - 6

The tree shrank to what slew and capacitance ask for, and the test_mode to
scan_out feed-through left the reports. The worst path of run 03 is new: the
lane reset register reaches the BIST fail flag of the column 4 edge collar
through a chain of small inverters that timing-driven placement added,
and misses by 95 ps. The same path has 240 ps to spare in run 02, so this is
a different placement draw and not an effect of the constraint. Run 03 was
not adopted. The layout settings are unchanged, and the constraint change is
left to the owner of the lane constraints.

Not checked: hold in shift mode with the smaller tree, which is repaired only
after the clock tree.
