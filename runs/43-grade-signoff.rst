=====================================
Run 43: the speed grade's sign-off
=====================================

Run 43 ran ``make signoff GRADE=1600 RECORD=1`` on run 42's layout (commit
9ae5b86, with the layout of 91a2b9f's settings built in the working tree;
releases 1.0 and 1.1 were taken as built), so ``signoff run
signoff/vrx1600.toml --record`` and then every own check. The command
wrote its figures to ``runs/signoff.csv`` and gave SIGNOFF FAIL.

=========================== ======================================================
Check                       Result
=========================== ======================================================
slack                       63 of 63; setup +0.1 ps full SS, +35.4 ps lite SS,
                            +141.9 ps shift SS; hold +10.3 ps FF, +29.7 ps SS
clocks, electrical, sdc,    pass
constrained, exceptions,
corners, parasitics
frozen                      3 of 3: outline, pins and pin order as release 1.1
power, ir                   343.7 mW (estimate), 1.686% (11.8 mV) against 1.8%
drc, lvs, routing, grid,    pass
macros, placement
equiv, structure,           pass
crossings, size
bench, coverage, mutants    open: the workload run's header check (4.01) on the
                            locked testbench's grid at 0.625 ns
gatesim                     fail: the workload run alone, on both netlists, for
                            the same reason; pending since
goals                       error: the workload run printed no line-rate or
                            header figure; pending since
faults                      3 of 7; three open, and the slow-writer fault fails
                            where the workload run fails without it; pending
rtl                         fail: three gate copies of ``u_context`` without a
                            partner; pending since
=========================== ======================================================

The own checks passed (floorplan and scan targets, clock limits on the worse
of flow and sign-off parasitics: ``core_clk`` 369.6 and 365.8 ps, skew 55.2
and 50.3 ps; SLVT 17.80%; four-state reset simulation of the RTL and of the
routed netlist; mode switch, least pulse 313 ps; crossing handshake 10 of
10; scan shift, 16 chains) but the idle pool simulations of the RTL and the
routed netlist, whose ``workload`` case fails its header check as above
while the pool monitor passes. The own checks ran while the command was still
running, so the clock report was made again once its parasitics existed.

The rtl check compares the final netlist with the RTL from matching
registers. Repair had rebuilt the enables of 11 of the 198 gate copies in
other gates than their gate's, and three of them, copies 7, 10 and 11 of
the context engine's gate, found no partner; with them free, 139 registers
stayed undecided and the random runs saw the clocks of the context macros
differ. The equiv check of the final netlist against the synthesized one,
which has no copies, passed, and so did the own equivalence, which proves
each rebuilt enable equal to its gate's before it folds the copy. The cause
is in the layout: the next run keeps the copies' enable gates alike.

The hand-off views of the same layout were written by ``make handoff
GRADE=1600`` (9 flat SDC files read back alone: PASS; Liberty of full and
lite at three corners).
