============================
Run 10: first final layout
============================

This run let the lower 45% of each pool bank channel, where the SRAMs' read
data pins lie, take cells at half density, with the layer shares of 25% and
15%. It reached the final database, the DEF and the GDS, in 6 minutes
18 seconds from synthesis on 8 threads.

The half density moved only part of the read merge: 150 of the 256 cells that
drive ``west_data`` still stood in bank 2's channel below y 20 um, against 208
in run 08. Global routing passed with 2,057 tracks over the adjusted capacity
and none short of physical tracks, and detailed routing closed with no
violation after 60 seconds. Whether the half density or the placement of this
netlist made the difference was not separated.

The routed design's checks passed in full and lite, and in shift hold failed
at -575.8 ps (slow) and -327.2 ps (fast), on the paths between domains that
run 07 found.

=================================== =========== ===========
Figure (routed, extracted)          slow        fast
=================================== =========== ===========
core clock, registers (ps)          354.1-419.7 219.6-272.5
core clock skew (ps)                65.7        53.0
fabric clock, registers (ps)        134.6-137.1 79.3-82.6
core clock mux output (ps)          74.1        37.5
=================================== =========== ===========

The core tree met its 380 ps and 60 ps on placement parasitics (344 to 367 ps)
and missed both once routed. On the global routes of the same run it already
read 377 to 442 ps, so the growth comes with the routes of the clock nets.

The sign-off command could not read the final DEF::

  ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has either
  COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

The half-density blockages are soft and partial at once, which DEF does not
allow. The final step now removes every placement blockage before it writes
the database and the DEF (``flow/final_setup.tcl``), since they only guide
placement.
