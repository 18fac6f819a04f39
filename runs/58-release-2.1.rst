===============================
Run 58: the release run of 2.1
===============================

Run 58 is release 2.1's release run: one ``make signoff GRADE=1600 ECO=2
RELEASE=1`` on a fresh clone of commit ea5a49c beside the lock, with an
empty ``build/`` (a link to an empty folder), on 8 threads for the flow and
4 for the sign-off command, from 20:26 to 23:32 (3:05:54). A first start
on commit e0f236b stopped at once: no rule made release 1.0's synthesis
settings in a make call with the grade; commit ea5a49c added it. Make
ended with exit status 2: the sign-off command gave SIGNOFF FAIL under
the release bars, and the two idle pool simulations failed. Every failure
is the ``workload`` run's header check on the locked testbench's time grid
(4.01 core cycles a record at 0.625 ns), which ``signoff/pending`` lists
and which the release bars do not let stand open. Release 2.1 is not
signed off.

============================================ ========== =====================
Step                                         Ended      What it gave
============================================ ========== =====================
synthesis of the four sources (release 1.0,  20:27      four netlists
release 1.1's, the grade's and release
2.1's patched copies)
release 1.0, synthesis to GDS                20:33      final database, DEF
                                                        and GDS
release 1.1, the change stage on release     20:36      final database, DEF
1.0's final database, to GDS                            and GDS
the grade, floorplan on release 1.1's pins   20:46      final DEF
to GDS (release 2.0)                                    ``f127c7de02fd…``,
                                                        as in run 51
release 2.1, the reset order's change on     20:47      final DEF
the grade's final database, to GDS                      ``06aadc8fc261…``,
                                                        as in run 54
sign-off command on ``vrx1600_eco2.toml``,   23:07      SIGNOFF FAIL
with the release bars                                   ``vrx1600-eco2``: 25
                                                        passed, 6 failed
own checks of the layout and simulations     23:12      all passed but the
                                                        two idle pool
                                                        simulations
``releases-identity``, ``grade-identity``    23:12      19, 8 and 19 files
                                                        equal
hand-off of release 2.1                      23:31      views written, 9 flat
                                                        SDC read back alone
============================================ ========== =====================

Layouts
=======

Release 2.1's final DEF, final netlist, final database and routed database
have the SHA-1 of run 54's build (``6_final.def`` 06aadc8fc261…,
``6_final.v`` 7c98c9c924f3…, ``6_final.odb`` 1dd34396ca1b…,
``5_route.odb`` 6680afb8f0f6…), as do the patched copy's synthesized and
scan netlists, so run 58 judged the layout of runs 54 and 57.
``releases-identity`` compared release 1.0's files with
``signoff/release-1.0.sha1`` (19) and release 1.1's with
``signoff/release-1.1.sha1`` (8), and ``grade-identity`` release 2.0's
synthesized netlist, stage databases, final netlist and DEF with
``signoff/release-2.0.sha1`` (19); all 46 were equal, so releases 1.0, 1.1
and 2.0 are still built bit for bit beside release 2.1. The final GDS of
release 2.1 differs from run 54's build only in its 440 library and
structure header records, which hold the dates that the writer stamps.

The sign-off command
====================

``signoff run signoff/vrx1600_eco2.toml --release`` gave SIGNOFF FAIL: 25
checks passed (the 24 of run 57 and the record check, which compared 16
figures with those that run 57 recorded for ``vrx1600-eco2`` and found each
within its tolerance), and bench, gatesim (failed), coverage, mutants,
goals and faults (errors) did not pass, the six checks that run 57 left
open. Under the release bars an item on ``signoff/pending`` counts as
failed. Antenna, rebuilt and levels had nothing to judge. Every figure is
run 57's: setup +8.0 ps full SS, +35.4 ps lite SS, +141.9 ps shift SS, hold
+10.3 ps FF, 63 of 63 slack items, IR drop 1.686% and power 343.7 mW
(estimates, typical-only SRAM views), frozen 6 of 6, faults 6 of 9 caught
with the three idle pool faults in error, as in run 57.

The constraint audits ended 7,988 s into the command (133 minutes), within
their time-out of 180 minutes each. ``signoff/reports/vrx1600-eco2.run58.txt``
is the command's summary.

Own checks and hand-off
=======================

The own steps of ``make signoff`` ran on release 2.1's build and patched
sources: the layout's target checks (12 of 12), the clock report on the
worse of the flow's extraction and the sign-off parasitics (none over its
limit), the SLVT share (17.78% of 99,150 cells), the four-state reset
simulation of the RTL and of the routed netlist (each nine of nine release
orders), the mode switch, the crossing handshake (30 of 30) and the scan
shift through 16 chains passed. The idle pool simulation of the RTL (four of
five cases pass) and that of the routed netlist (``axi_stress`` passes)
failed on their ``workload`` case alone, with the pool monitor passing in
every case; under the release bars their pending rows do not let them stand
open.

The hand-off wrote release 2.1's GDS, LEF, netlist, SPEF and Liberty views
at the slow, typical and fast corners, the Liberty of ``full`` and ``lite``
apart, and each mode's flat SDC at each corner, all nine of which read back
alone with the figures of the mode's own constraints. Against the hand-off
that ``make handoff ECO=2 GRADE=1600`` wrote in the working tree from run
54's layout the same evening, 17 of the 21 files have equal SHA-1; the flat
SDC of the fast corner differ only in the order of four lines that derate
``fakeram_256x128``, whose timing view is typical only, and the GDS only in
its 440 date records, as above.

Not run here: a second release run, and timing excerpts of release 2.1;
run 52's (``signoff/reports/vrx1600.timing.*.txt``) are of release 2.0's
parasitics, from which run 57's slack figures differ by under 0.1 ps.
