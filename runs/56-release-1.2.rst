===============================
Run 56: the release run of 1.2
===============================

Run 56 is release 1.2's release run: one ``make signoff ECO=2 RELEASE=1``
on a fresh clone of commit 5875803 beside the lock, with an empty
``build/``, from 14:18 to 16:50 (2 hours 32 minutes). It built release 1.0 from synthesis to
GDS, release 1.1's change on it and release 1.2's change on that, ran
``signoff run signoff/vrx_eco2.toml --release``, every own check, the
identity of releases 1.0 and 1.1 and the hand-off. CI ran beside it on
another clone, at lower priority, for its first 65 minutes.

The command gave SIGNOFF PASS under the release bars with 31 checks passed,
the record check among them (18 of 18 figures within their tolerance of
run 55's), and antenna, rebuilt and levels not applicable. Every own check
passed. The audits of the constraints ended 6,932 s into the command.

================================== ============================================
Step                               Result
================================== ============================================
layout of release 1.2              final DEF, final netlist, final and routed
                                   databases with run 54's SHA-1 (7952cb2b…,
                                   1ebb2bd0…, ce5be584…, 8c5a5d5f…)
releases 1.0 and 1.1               19 and 8 files with their recorded SHA-1
sign-off command, release bars     SIGNOFF PASS, 31 checks; slack 63 of 63,
                                   setup +19.3 ps, hold +9.8 ps; bench 20 of
                                   20; gatesim 24 of 24; faults 9 of 9; frozen
                                   6 of 6
clock report                       every figure within 380 and 60 ps on the
                                   worse of the flow's extraction and the
                                   sign-off parasitics
SLVT share                         15.58% of 96,290 cells
four-state reset simulations       RTL and routed netlist, each in nine
                                   release orders
crossing handshake                 30 of 30
mode switch, idle pool, scan shift pass (idle pool: five RTL runs and two of
                                   the routed netlist; 16 chains)
hand-off                           GDS, LEF, netlist, SPEF, Liberty of full and
                                   lite at three corners, nine flat SDC read
                                   back alone
================================== ============================================

Nothing failed. ``signoff/reports/vrx-eco2.run56.txt`` is the command's
summary. ``make handoff ECO=2`` in the working tree on run 55's build wrote
the same views, but for the GDS, whose writer stamps dates, and the flat SDC
of the typical and fast corners, which write four derate lines of
``fakeram_256x128`` in another order.
