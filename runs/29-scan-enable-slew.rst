=====================================
Runs 28 and 29: scan enable slew
=====================================

The whole sign-off command on run 28 passed setup and hold in every mode at
every corner (slack, 63 of 63 items), and failed the electrical check on
six pins in each mode at the slow corner::

  slew/full/SS: 6 pins over; worst scan_enable_buffer_1_58/A 0.3332 ns
  (at most 0.32), scan_enable_buffer_1_11/A 0.3322 ns (at most 0.32)

All six are inputs of second-level buffers of the scan enable tree. The tree
is built at placement by ``flow/scan_enable.tcl`` and kept out of the
repairs, which had rebuilt it into long chains before (run 17), so no later
step resized it. Each of its two top buffers, a BUFx4, drives the
second-level buffers of half the strip, some 290 um of wire; the denser
grid of run 28 moved the placement enough to take six of those inputs over
the library's 320 ps. The levels above the leaves now take BUFx12f, and the
leaves keep BUFx4 for their 24 enable pins each.

Run 28's whole run was stopped after the electrical, slack, corners, power
and macros checks had reported, so that the next whole run could judge the
mended layout. Run 29 took the same netlist from the floorplan to GDS in
7 minutes 15 seconds.

=========================================== ============ ============
Figure                                      run 28       run 29
=========================================== ============ ============
scan enable pins over 320 ps of slew, SS    6            0
scan enable stages, deepest                 not kept     10
setup WNS full, slow, after change (ps)     22.7         18.0
hold WNS, all modes, after change (ps)      11.8         9.6
core_clk insertion, full, slow (ps)         368.6        370.6
core_clk skew, full, slow (ps)              37.0         32.9
fab_clk insertion / skew, slow (ps)         292.3 / 3.8  292.3 / 3.6
standard cells (SLVT share)                 94,699       96,150
                                            (13.07%)     (15.61%)
placed utilization                          68.9%        69.2%
router violations after the change stage    0            0
=========================================== ============ ============

The whole sign-off command on run 29 took 96 minutes with ``-j 4`` and gave
SIGNOFF PASS: 28 checks passed, among them slack (63 of 63 items, worst setup
+24.3 ps in full at the slow corner, worst hold +9.7 ps at the fast corner),
electrical (19 of 19), clocks (27 of 27), IR drop (1.60% on VSS, 1.52% on
VDD), DRC (no rule beyond those that stock blocks break), LVS, equivalence,
gate-level simulation and mutants. Its summary is
``signoff/reports/vrx.run29.txt``, and its main figures stand in
``runs/signoff.csv`` (``--record``).

