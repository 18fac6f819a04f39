===========================================
Run 01: repair after placement and the tree
===========================================

The first run with timing repair in the flow took the design, at ``LANES`` 4,
from synthesis to the clock tree. Setup repair runs on the placement with ideal
clocks. After the tree the constraints are read again, so that port budgets
count from the mean arrival at the registers, and design repair and timing
repair follow at both corners with a hold margin of 15 ps. Each core clock
source pin drives the core clock mux directly, the mux and the clock gates are
in SLVT, and the clock gates are ICGx2.

Placement repair closed setup on ideal clocks. After the tree, 1,072
endpoints still missed setup and 1,255 missed hold at the fast corner, and
the core clock reached its registers between 358 and 636 ps.

=================================== ============ ============
Figure                              before       after
=================================== ============ ============
placed setup WNS, slow (ps)         -254.0       0.0
placed setup TNS, slow (ps)         -53,380      0
after the tree, setup WNS (ps)      -538.4       -115.0
after the tree, setup TNS (ps)      -90,581      -43,781
after the tree, hold WNS, fast (ps) -228.5       -132.6
=================================== ============ ============

Before is before repair, after is after repair in the same run.

Three faults of the flow showed in the reports.

- The scan enable tree was clustered on the first global placement, before
  the last global placement moved its loads. One leaf net ran from x 95 to
  x 401 um, and scan enable pins in the pool reached 1,036 ps of slew against
  the library's 320 ps. The tree was moved to the last global placement
  (``flow/scan_enable.tcl``). Run 17's record tells how that hook built no
  tree until run 22, since the timing-driven placement had already buffered
  the enable.
- The placer draws each clock gate towards the logic of its enable. The gate
  of pool bank 0 stood at x 386 um, its registers' centre at x 143 um. The
  gates now move to the centre of their loads before the tree is built.
- The SRAM clock pins, held back from the tree and then hung on register
  leaves, carry 25 fF each, more than a whole leaf of registers. Leaves with
  an SRAM came up to 280 ps late. Run 02 gave each SRAM a buffer of its own,
  and run 03 compares that with the tree builder's own handling.

The clock figures that the flow's own session read after its second reading
of the constraints put the fabric clock's registers at over 800 ps, while the
paths through the same pins showed 116 ps. Clock figures are therefore taken
in sessions of their own, one for each mode and corner (``make clock-report``).

The first attempt of this run stopped in the placement hook on a script error
and is not counted.
