==================================================
Runs 30 and 31: sign-off from a clean checkout
==================================================

Run 29 had come from ``make final``, with the sign-off command and each own
check started one after the other. Runs 30 and 31 each took a fresh clone
with an empty ``build/`` through one ``make signoff RELEASE=1``: synthesis,
the flow to GDS on 8 threads, the whole sign-off command with its release
bars on 4, then the own checks of the layout and the simulations.

Run 30 was on commit 8bb47cb, the frozen RTL with the outline goal copied
into the locked limits. Every database of the flow, the final netlist and the
DEF came out with the same SHA-1 as those of run 29, so the flow repeats
exactly at its pinned thread count and reads no date or absolute path. The
sign-off command gave SIGNOFF PASS (28 checks, and the record check found
all 18 recorded figures within 2% of run 29's), and every own check passed.
The clone sat where no locked limits lie beside it, so the lock check had
nothing to compare. Run 30 took 1 hour 46 minutes.

Run 31 was on commit b92a5f8, which adds the frame latency bound to the
testbench, the idle pool simulation of the routed netlist to the own checks,
four fault patches to the sign-off configuration and the proof for mutant 9.
Its clone sat beside the locked limits, so the lock check compared them.

Run 31 again rebuilt every database, the netlist and the DEF bit for bit.
Its GDS differs from run 29's only in the date records of the library and
of its 426 cells, which the GDS writer stamps; every other record is equal.
The sign-off command gave SIGNOFF PASS under the release bars with 30
checks passed: lock compared the locked limits, and the faults check caught
all four planted faults (mutant 25 at the pool bank gate and at the register
file gate and mutant 27 by the idle pool simulation, the slow tile writer by
the workload run's latency bound at 76.9 ns). Every own check passed, the
idle pool simulation of the routed netlist among them. The whole make took
1 hour 48 minutes. ``make handoff`` and ``make timing-reports`` then ran on
the same build.

============================================== ============ ============
Figure                                         run 30       run 31
============================================== ============ ============
commit                                         8bb47cb      b92a5f8
sign-off verdict, release bars                 PASS, 28     PASS, 30
                                               checks       checks
slack items / worst setup / worst hold (ps)    63 / +24.3   63 / +24.3
                                               / +9.7       / +9.7
electrical / clocks items                      19 / 27      19 / 27
IR drop, worst rail                            1.60%        1.60%
mutants killed, all / control                  26 of 30 /   26 of 30 /
                                               20 of 20     20 of 20
faults caught                                  none listed  4 of 4
record check                                   18 of 18     18 of 18
core_clk insertion / skew, full, slow (ps)     370.6 / 32.9 370.6 / 32.9
fab_clk insertion / skew, slow (ps)            292.3 / 3.6  292.3 / 3.6
SLVT share                                     15.61%       15.61%
scan shift, 16 chains                          pass         pass
idle pool, RTL / routed netlist                not run      pass / pass
four-state reset, mode switch (least pulse)    pass, 339 ps pass, 339 ps
whole make signoff                             1 h 46 min   1 h 48 min
============================================== ============ ============

The flow's change stage reported, after the change, setup +18.0 ps in full
and +37.1 ps in lite at the slow corner and +231.2 ps in shift, and hold
+9.6 ps at the fast corner in every mode, as in run 29. The timing reports
of run 31, with the sign-off command's parasitics, read ``core_clk``
insertion at 377.2 ps at the slow corner, against 370.6 ps from
``make clock-report`` on the flow's own extraction. Both lie under the
specification's 380 ps.

Neither run recorded its figures (``--record``), so each compared them with
``runs/signoff.csv``. Run 31's summary is ``signoff/reports/vrx.run31.txt``.
Run 30's summary is not kept, because its lock note names a folder outside
the repository; its figures are those of the table above.
