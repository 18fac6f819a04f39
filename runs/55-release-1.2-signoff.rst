=========================================
Run 55: sign-off of release 1.2's layout
=========================================

Run 55 ran ``make signoff ECO=2 RECORD=1`` in the working tree on commit
ecae77e, on release 1.2's layout of run 54 and the layouts of releases 1.0
and 1.1 that it rebuilt with their recorded SHA-1. It is the whole sign-off
command on ``signoff/vrx_eco2.toml`` and every own check, without the
release bars, since the command takes a release run's record only from a
run of its own: this run wrote the 16 recorded figures of ``vrx-eco2`` to
``runs/signoff.csv``.

The command gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt,
levels and record not applicable), and every own check passed, in 2 hours
3 minutes. ``signoff/reports/vrx-eco2.run55.txt`` is its summary.

============================================== ============ ============
Figure                                         release 1.1  release 1.2
                                               (run 34)     (run 55)
============================================== ============ ============
slack items / worst setup / worst hold (ps)    63 / +19.3   63 / +19.3
                                               / +9.8       / +9.8
bench runs / gatesim runs                      20 / 24      20 / 24
faults                                         7 of 7       9 of 9
frozen check: cells removed / moved / resized  76 / 6 / 21  4 / 0 / 0
core_clk insertion / skew, full, slow (ps),    377.1 / 36.9 377.1 / 36.9
worse of flow and sign-off parasitics
fab_clk insertion / skew, slow (ps)            292.3 / 3.8  292.3 / 3.8
IR drop, worst rail                            1.60%        1.60%
power (sign-off estimate)                      319.6 mW     319.6 mW
synthesized cells (recorded)                   67,086       67,116
SLVT share of cells                            15.59%       15.58%
============================================== ============ ============

The setup slack is 19.292 ps against release 1.1's 19.329 ps. The bench includes ``reset_min`` with its read of ``ID`` across a
core reset, which also runs on the synthesized and final netlists in the
gatesim check, and the faults check caught both new faults: the response
cleared by the core reset (bench) and side B taking the request in
``B_STOP`` while side A is in reset (crossing handshake, ``CROSSING
FAIL``). Mutants 9, 18, 25 and 27 survive, as in release 1.1, and the proof
for mutant 9 passes on release 1.2's handshake (run 54).

The own checks: floorplan and scan targets (20,752 scan flops, 16 chains);
the clock report on the worse of the flow's extraction and the sign-off
parasitics (core_clk 377.1 ps full and 375.2 ps lite at the slow corner);
SLVT 15.58% of 96,290 cells; the RTL reset simulation and the routed
netlist's in all nine release orders; the mode-switch simulation (42,301
pulses judged, none short); the idle pool simulations of the RTL (five
runs) and of the routed netlist (two runs); the crossing handshake, 30 of
30; the scan shift through 16 chains.

Not run here: the release bars, the identity of releases 1.0 and 1.1 and
the hand-off, which the release run adds. The audits of the constraints
ran side by side and ended at 7,081 s, 118 minutes into the run, within
their time-out of 180 minutes each.
