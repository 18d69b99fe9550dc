Top run 13: wider M5 straps and a larger hold margin
====================================================

This run widened the M5 straps from 0.12 to 0.216 um and raised the hold
margin from 5 to 25 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - static drop, worst net
     - 2.53%
     - 2.08%
   * - hold, func (ns)
     - -0.023, 11 endpoints
     - -0.014, 13 endpoints
   * - setup, func, SS (ns)
     - -0.018, 5 endpoints
     - -0.050, 23 endpoints
   * - hold buffers after the tree
     - 2,620
     - 10,188
   * - global route overflow
     - 772
     - 1,953
   * - port register skew, SS (ns)
     - 0.065
     - 0.046

The wider straps brought the drop under the limit of 2.2%. The hold margin
did not clear the scan inputs, and it cost 7,500 buffers, setup and routing
room, so it went back to 5 ps. A trial at 15 ps put in 5,145 hold buffers
and overflowed by 2,338. It was not signed off.

Sign-off of run 13 also found the lane abstract changed under the layout
(``lef/spf_lane``, 1,431 differences), because the lane views had been
written again at the same time. Run 14 starts over from synthesis with the
new views. Two ``scan_out`` ports still met an AND gate without a buffer in
run 13, so the hook after global placement now buffers every chain end.

Not checked: drc, lvs and the checks of a whole run.
