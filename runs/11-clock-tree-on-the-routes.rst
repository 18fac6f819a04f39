=================================
Run 11: clock tree on the routes
=================================

Run 10 showed the core tree growing from 22 ps of skew on placement
parasitics to 65 ps on the global routes and 66 ps extracted. Runs 11 and 12
tried two changes:

- The trunk on M6 and M7 now takes only the core tree above its clock gates.
  Below the gates the nets are shorter, and on M6 and M7 each of them paid for
  a stack of vias at both ends.
- After global routing, the clock tree repair of the place-and-route tool evened the trees out on
  the routes' parasitics: in run 11 judged by worst slack (its default), in
  run 12 by skew alone, with no skew spent on data paths.

======================================== =========== =========== ===========
Figure (routed, extracted, slow corner)  run 10      run 11      run 12
======================================== =========== =========== ===========
core clock, registers (ps)               354.1-419.7 333.7-425.2 332.0-392.8
core clock skew (ps)                     65.7        91.5        60.8
core clock SRAMs (ps)                    362.4-396.9 352.8-397.6 344.3-367.0
global route setup WNS (ps)              n/a         -48.8       n/a
======================================== =========== =========== ===========

Judged by worst slack, the repair spent skew on the pool's write buses (setup
-47 ps on the global routes) and left the core tree at 108 ps by its own
measure. Judged by skew it changed nothing in the core tree::

  The skew of core_clk is 81.9 ps (81.9 before), over -max_skew.

The gain of run 12 therefore comes from the narrower trunk, and the repair on
the global routes is dropped. Run 12 also balanced the other domains' trees
to the core tree, which run 12's record covers.
