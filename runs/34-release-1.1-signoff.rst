=========================================
Run 34: sign-off of release 1.1's layout
=========================================

Run 34 ran ``make signoff ECO=1 RECORD=1`` in the working tree on commit
b9ddf23, on the change's layout of run 33 and release 1.0's layout of run
32 (equal by SHA-1). It is the whole sign-off command on
``signoff/vrx_eco.toml`` and every own check, without the release bars,
because the command takes a release run's record only from a run of its
own: this run wrote the 16 recorded figures of ``vrx-eco`` to
``runs/signoff.csv``.

The command gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt,
levels and record not applicable), and every own check passed, in 1 hour
52 minutes.

============================================== ============ ============
Figure                                         release 1.0  release 1.1
                                               (run 32)     (run 34)
============================================== ============ ============
slack items / worst setup / worst hold (ps)    63 / +24.3   63 / +19.3
                                               / +9.7       / +9.8
electrical / clocks / crossings items          19 / 27 / 15 19 / 27 / 16
core_clk insertion / skew, full, slow (ps),    377.2 / 36.9 377.1 / 36.9
sign-off parasitics
core_clk insertion, full, slow, flow (ps)      370.6        372.0
fab_clk insertion / skew, slow (ps)            292.3 / 3.6  292.3 / 3.6
IR drop, worst rail                            1.60%        1.60%
power (sign-off estimate)                      319.6 mW     319.6 mW
mutants killed, all / control                  26 of 30 /   26 of 30 /
                                               20 of 20     20 of 20
faults caught                                  4 of 4       7 of 7
bench runs / line rate / header cycles         12 / 100% /  12 / 100% /
                                               4.00         4.00
placed cells / cell area (um2)                 97,997 /     98,128 /
                                               14,228       14,244
SLVT share                                     15.61%       15.59%
scan chains (flops)                            16 (20,730)  16 (20,752)
four-state reset simulation, routed netlist    fails        passes
idle pool simulation, routed netlist           two-state    four-state,
                                               pass         pass
============================================== ============ ============

The frozen check held the layout to release 1.0's final DEF and passed all
six of its items. Its figures are the change's extent: 207 cells added, 76
removed, 21 resized, 6 moved (resized cells on slowed paths) and 1,861 nets
rerouted. The fillers are not judged.

The faults check planted the three faults of the interrupt (an event that
sets no bit, a write of 1 that clears nothing, ``irq`` without its enable),
and each failed the bench. The four released faults, carried into the
patched copy, were caught as in release 1.0.

``signoff/reports/vrx-eco.run34.txt`` is the command's summary, with each
timer session's duration: the audits took 34.9, 36.7 and 53.8 minutes of the 180
that patience 3 allows. ``signoff/reports/vrx-eco.timing.*.txt`` are the
timing report excerpts of each mode. ``make handoff ECO=1`` wrote release
1.1's views, with the Liberty models of full and lite at the slow, typical
and fast corners, and read every flat SDC back alone with the same figures.

Not run: a release run of release 1.1 from a clean checkout under the
release bars, which needs the record that this run wrote. The clean
checkout of run 33 showed that the build repeats bit for bit, but its
layout was that of an earlier leaf rule.
