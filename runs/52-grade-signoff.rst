=======================================
Run 52: the grade's sign-off of run 51
=======================================

Run 52 ran ``make signoff GRADE=1600 RECORD=1`` on run 51's layout (commit
d087543; the layout was built in the same tree from the committed settings,
with releases 1.0 and 1.1 taken as built), so ``signoff run
signoff/vrx1600.toml --record`` and then every own check. The command wrote
its figures to ``runs/signoff.csv`` and gave SIGNOFF OPEN: 24 checks passed,
none failed, and bench, coverage, mutants, gatesim, goals and faults stand
open under rows of ``signoff/pending``, all on the locked testbench's time
grid at 0.625 ns (the ``workload`` run reads 4.01 header cycles a record).

=========================== ======================================================
Check                       Result
=========================== ======================================================
slack                       63 of 63; worst of setup, output setup and
                            recovery +8.0 ps full SS (setup), +35.4 ps lite
                            SS (output setup; setup +38.7), +141.9 ps shift
                            SS (recovery; setup +206.1); hold +10.3 ps FF,
                            +29.7 ps SS
rtl                         7 of 7 (run 43: failed on three gate copies);
                            486 compare points on random cycles, as in the
                            releases
clocks, electrical, sdc,    pass
constrained, exceptions,
corners, parasitics
frozen                      3 of 3: outline, pins and pin order as release 1.1
power, ir                   343.7 mW (estimate), 1.686% (11.8 mV) against 1.8%
drc, lvs, routing, grid,    pass
macros, placement
equiv, structure,           pass
crossings, size, design,
lock
bench, coverage, mutants,   open: the ``workload`` run's header check (4.01) on
gatesim, goals              the locked testbench's grid at 0.625 ns
faults                      4 of 7; the three others open, for the same reason
=========================== ======================================================

The own checks passed (floorplan and scan targets; clock limits on the worse
of flow and sign-off parasitics: ``core_clk`` 369.6 and 365.8 ps in
``full``, skew 55.2 and 50.3 ps, ``fab_clk`` 271.9 and 270.3 ps, skew 3.4 and
3.3 ps; SLVT 17.78% of 99,143 cells; four-state reset simulation of the RTL
and of the routed netlist; mode switch; crossing handshake; scan shift, 16
chains), but the two idle pool simulations, whose ``workload`` case fails
its header check as above; both stand in ``signoff/pending``.

The own equivalence of run 51's final netlist with the grade's RTL gave
EQUIVALENT (198 gate copies folded, 11 of them with enables that repair
rebuilt, proved equal by z3). ``make handoff GRADE=1600`` wrote the hand-off
views of run 51's layout (nine flat SDC files, each read back alone: PASS;
Liberty of ``full`` and ``lite`` at three corners). The path of finding G1
reads +75.2 ps in ``full`` and ``lite`` (flow extraction, run 51).

The worst setup path at SS is a crossbar crossing to bank 0,
``u_pool.bus1_data[208]`` to ``u_pool.g_bank[0].u_bank.bank_data[208]``
(+8.0 ps); ``u_writer1``'s job registers, which run 43 met by 0.1 ps, now
keep more than that.
