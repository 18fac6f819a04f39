==========================================
Run 53: release run of release 2.0
==========================================

Run 53 is the release run of speed grade 1600, release 2.0: one ``make
signoff GRADE=1600 RELEASE=1`` on a fresh clone of commit 86b967c, beside the
locked specification, with an empty ``build/`` (a link to an empty folder),
on 8 threads for the flow and 4 for the sign-off command. It ran from 00:06
to 03:08 (3:01:58) and ended with exit status 2 from make: the sign-off
command gave SIGNOFF FAIL under the release bars, and two own checks failed.
Every failure is the ``workload`` run's header check on the locked
testbench's time grid, which ``signoff/pending`` lists and which the release
bars do not let stand open. The grade is not signed off.

In that one command make built, in this order:

============================================ ========== =====================
Step                                         Ended      What it gave
============================================ ========== =====================
synthesis of the three sources (release      00:07      three netlists
1.0, release 1.1's patched copy, the
grade's patched copy)
release 1.0, synthesis to GDS                00:15      final database, DEF
                                                        and GDS
release 1.1, the change stage on release     00:19      final database, DEF
1.0's final database, to GDS                            and GDS
the grade, floorplan on release 1.1's pins   00:30      final database, DEF
to GDS                                                  ``f127c7de02fd...``,
                                                        as in run 51
sign-off command on ``vrx1600.toml``, with   02:47      SIGNOFF FAIL
the release bars                                        ``vrx1600``: 25
                                                        passed, 6 failed
own checks of the layout and simulations     02:51      all passed but the
                                                        two idle pool
                                                        simulations
``releases-identity``                        02:51      19 and 8 files equal
hand-off of the grade                        03:08      views written, 9 flat
                                                        SDC read back alone
============================================ ========== =====================

Releases 1.0 and 1.1
====================

``releases-identity`` compared release 1.0's synthesized netlist, its stage
databases, final netlist and DEF with ``signoff/release-1.0.sha1`` (19
files), and release 1.1's two netlists, its four databases from the change
stage to the final one, final netlist and DEF with
``signoff/release-1.1.sha1`` (8 files); all
27 were equal, so both releases are still built bit for bit beside the
grade.

The grade's layout
==================

The grade's final DEF, final netlist, final database and routed database
have the SHA-1 of run 51's build (``6_final.def`` f127c7de02fd…,
``6_final.v`` 5009f3648d53…, ``6_final.odb`` f50fea04dbb3…,
``5_route.odb`` 7716cfd7a275…), so run 53 judged the layout of runs 51 and
52. The final GDS differs from run 51's only in the date fields of its 440
library and structure header records: a comparison byte by byte found 3,520
differing bytes, all inside those fields.

The sign-off command
====================

``signoff run signoff/vrx1600.toml --release`` gave SIGNOFF FAIL: 25 checks
passed (the 24 of run 52 and the record check, which compared 16 figures
with those that run 52 recorded for ``vrx1600`` and found each within its
tolerance), and bench, coverage, mutants, gatesim, goals and faults failed,
the six checks that run 52 left open. Under the release bars an item on
``signoff/pending`` counts as failed. Antenna, rebuilt and levels had
nothing to judge.

Each failure comes from one run of the locked testbench: ``workload`` at
``+period_ns=0.625`` reads 4.01 header cycles a record against its limit of
4 (``ERROR t=16356.700 ns phase 0: the header path took 4.01 core cycles a
record, the limit is 4``), on the RTL, on the synthesized and on the final
netlist from every start. The testbench keeps time on a 1 ps grid, so the
PLL's half period of 312.5 ps runs as 313 ps and the clock at 0.626 ns,
while the check divides by the nominal 0.625 ns. Coverage and the mutant
check need that run to pass, the goals of line rate and header cycles are
printed by it, and three of the seven faults are caught by the idle pool
simulation, which includes it.

============================================== ============ ============
Figure                                         run 52       run 53
============================================== ============ ============
verdict                                        OPEN, 24     FAIL, 25
                                               passed       passed,
                                                            release bars
slack items / worst setup full SS / worst      63 / +8.0 /  63 / +8.0 /
hold FF (ps)                                   +10.3        +10.3
worst of setup, output setup and recovery,     +35.4 /      +35.4 /
lite SS / shift SS (ps)                        +141.9       +141.9
electrical / clocks / crossings items          19 / 27 / 16 19 / 27 / 16
frozen items                                   3 of 3       3 of 3
core_clk insertion / skew, full, slow (ps),    365.8 / 50.3 365.8 / 50.3
sign-off parasitics
core_clk insertion / skew, full, slow, flow    369.6 / 55.2 369.6 / 55.2
(ps)
core_clk insertion, lite, slow (ps), sign-off  363.6 /      363.6 /
/ flow                                         367.5        367.5
fab_clk insertion / skew, full, slow (ps),     270.3 / 3.3  270.3 / 3.3
sign-off parasitics
IR drop, worst rail (estimate)                 1.686%       1.686%
power (estimate, workload at 0.624 ns)         343.7 mW     343.7 mW
faults caught                                  4 of 7       4 of 7
placed cells / SLVT share                      99,143 /     99,143 /
                                               17.78%       17.78%
============================================== ============ ============

The constraint audits took 50.8 (``full``), 53.3 (``lite``) and 62.7
minutes (``shift``), 35% of the 180 minutes that patience 3 allows at most,
and 3 to 13 minutes each for the other timer sessions.
``signoff/reports/vrx1600.run53.txt`` is the command's summary, with every
timer session's duration.

Own checks and hand-off
=======================

The own steps of ``make signoff`` ran on the grade's build and patched
sources: the layout's target checks (12 of 12), the clock report on the
worse of the flow's extraction and the sign-off parasitics (16 figures,
none over its limit), the SLVT share, the four-state reset simulation of
the RTL, the mode switch, the reset handshake of the crossings (10 of 10),
scan shift through every chain and the four-state reset simulation of the
routed netlist passed. The idle pool simulation of the RTL (four of five
cases pass) and that of the routed netlist (``axi_stress`` passes) failed
on their ``workload`` case alone, with the pool monitor passing in each
case (44,944 cycles judged in 8 banks in ``workload``); under the release
bars their pending rows do not let them stand open.

The hand-off wrote the grade's GDS, LEF, netlist, SPEF and Liberty views at
the slow, typical and fast corners, the Liberty of full and lite apart
(they differ in 80,594 to 92,080 lines), and each mode's flat SDC at each
corner, all nine of which read back alone with the figures of the mode's
own constraints. Against the hand-off that ``make handoff GRADE=1600``
wrote from run 51's layout, the netlist, LEF, SPEF, Liberty and the flat
SDC of the slow and typical corners have equal SHA-1; the flat SDC of the
fast corner differ only in the order of the four lines that derate the
macros with typical views alone, and the GDS only in its date fields.

Not run here: a second release run. The timing excerpts of run 52
(``signoff/reports/vrx1600.timing.*.txt``), made from a committed tree,
stand for run 53 too, whose layout and parasitics are the same.
