=========================================
Run 57: sign-off of release 2.1's layout
=========================================

Run 57 ran ``make signoff GRADE=1600 ECO=2 RECORD=1`` in the working tree
on commit d34920d, on release 2.1's layout of run 54 (the reset order's
change on the grade's routed database) and the layouts of releases 1.0,
1.1 and 2.0 that the same tree had built. It is the whole sign-off command
on ``signoff/vrx1600_eco2.toml`` and every own check, without the release
bars: this run wrote the 14 recorded figures of ``vrx1600-eco2`` to
``runs/signoff.csv`` (commit e0f236b).

The command gave SIGNOFF OPEN with 24 checks passed and none failed, in
2 hours 30 minutes; with the own checks the run took 2 hours 34 minutes
(17:55 to 20:29), and make ended with status 0, since every failed own step
stands in ``signoff/pending``. Bench, coverage, mutants, gatesim,
goals and three of nine faults stand open under the grade's rows of
``signoff/pending``, all on the ``workload`` run's header check, which
reads 4.01 core cycles a record on the locked testbench's 1 ps grid at
0.625 ns, as in release 2.0's runs 52 and 53. Antenna, rebuilt, levels and
record were not applicable. ``signoff/reports/vrx1600-eco2.run57.txt`` is
its summary.

============================================== ============ ============
Figure                                         release 2.0  release 2.1
                                               (run 52)     (run 57)
============================================== ============ ============
slack items / worst setup / worst hold (ps)    63 / +8.0    63 / +8.0
                                               / +10.3      / +10.3
lite / shift worst setup at SS (ps)            +35.4 /      +35.4 /
                                               +141.9       +141.9
bench runs passed / gatesim runs passed        19 of 20 /   19 of 20 /
                                               22 of 24     22 of 24
faults caught (open on the grid)               4 of 7 (3)   6 of 9 (3)
frozen check                                   3 of 3       6 of 6
cells added / removed / moved / resized        n/a          13 / 3 / 0 /
                                                            0
core_clk insertion / skew, full, slow (ps),    369.6 / 55.2 369.6 / 55.2
worse of flow and sign-off parasitics
fab_clk insertion / skew, full, slow (ps),     271.9 / 3.4  271.9 / 3.4
worse of flow and sign-off parasitics
IR drop, worst rail                            1.686%       1.686%
power (sign-off estimate)                      343.7 mW     343.7 mW
synthesized cells (recorded)                   67,960       66,824
SLVT share of cells                            17.78% of    17.78% of
                                               99,143       99,150
============================================== ============ ============

The worst setup slack is 7.974 ps against release 2.0's 8.008 ps; every
other slack figure is the same to 0.1 ps. The synthesized cell count is the
patched copy's own synthesis, which the change stage takes only as the
reference for its netlist update, as in release 1.2; the layout keeps
release 2.0's cells but for the 13 added and 3 removed. The frozen check
passed on its six items against release 2.0's final DEF (outline, pins, pin
order, placement and clock tree unchanged, the three removed cells listed
under its exceptions, none of which is unused); 37 nets were rerouted.
Release 2.0's frozen check (run 52) had three items, against release 1.1.

The faults check caught both faults that release 1.2 added: the response
cleared by the core reset (bench, ``reset_min``'s read of ``ID``) and side B
taking the request in ``B_STOP`` while side A is in reset (crossing
handshake, ``CROSSING FAIL``). The three that stand open are the idle pool
faults of release 2.0, whose simulation includes the ``workload`` run; the
command reports that it fails without the fault, as it does for release 2.0.

The own checks: floorplan and scan targets (12 of 12); the clock report on
the worse of the flow's extraction and the sign-off parasitics (core_clk
369.6 ps full and 367.5 ps lite at the slow corner, skew 55.2 ps;
fab_clk skew 6.3 ps at the fast corner; 0 over their limits); SLVT 17.78% of 99,150 cells; the RTL reset simulation in all
nine release orders; the mode-switch simulation (44,214 pulses judged, none
short, least 313 ps against 312.0); the crossing handshake, 30 of 30, the
core on either side at the mac_clk, apb_clk and fab_clk periods; the scan
shift through 16 chains (20,752 flops); the routed netlist's four-state
reset simulation in all nine release orders. The idle pool simulations of
the RTL and of the routed netlist failed on their ``workload`` case alone
(the header check as above; the pool monitor passed in every case) and stand
open under ``vrx1600-eco2/pool-idle`` and ``pool-idle-netlist`` in
``signoff/pending``; the other four RTL cases passed.

Not run here: the release bars, the identity of releases 1.0, 1.1 and 2.0
and the hand-off, which the release run adds. The audits of the
constraints ran side by side and ended 8,751 s into the command, 146
minutes, within their time-out of 180 minutes each.
