==========================================
Run 35: release run of release 1.1
==========================================

Run 35 is the release run of release 1.1: one ``make signoff ECO=1
RELEASE=1`` on a fresh clone of commit e4c8da5, beside the locked
specification, with an empty ``build/`` (a link to an empty folder), on 8
threads for the flow and 4 for the sign-off command. The command gave
exit status 0 after 2 hours 16 minutes (2:15:39).

In that one command make built, in this order:

============================================ ========== =====================
Step                                         Ended      What it gave
============================================ ========== =====================
release 1.0, synthesis to GDS                09:14      19 files with the
                                                        SHA-1 of run 32
the change: patched copy, its synthesis,     09:17      final DEF
stage on release 1.0's final database,                  ``ea156feb...``, as
final database, DEF and GDS                             in run 34
sign-off command on ``vrx_eco.toml``,        11:04      SIGNOFF PASS
with the release bars                                   ``vrx-eco``, 31
                                                        checks
own checks of the layout and simulations     11:07      every one passed
``released-identity``                        11:07      19 of 19 files equal
hand-off of release 1.1                      11:22      views written, 9 flat
                                                        SDC read back alone
============================================ ========== =====================

Release 1.0 and the change
==========================

``released-identity`` compared release 1.0's synthesized netlist, its 16
stage databases, final netlist and DEF with ``signoff/release-1.0.sha1``,
whose 19 SHA-1 equal those of run 32's record
(``runs/32-release-1.0.1.rst``), and all 19 were equal; so release 1.0 is
still built bit for bit by the release's scripts. The list was seen to
fail on one changed SHA-1 (``5_route.odb: FAILED``) and on a list with no
entries.

The change's final DEF, netlist, final database and routed database have
the SHA-1 of run 34's build (``6_final.def`` ea156feb25bc…, ``6_final.v``
56eb0aa5aecb…, ``6_final.odb`` 1bef1064f24c…, ``5_route.odb``
e61ee866ef11…), so run 35 signed off the layout of run 34.

The sign-off command
====================

``signoff run signoff/vrx_eco.toml --release`` gave SIGNOFF PASS with 31
checks passed: the 30 of run 34 and the record check, which compared 18
figures with those that run 34 recorded for ``vrx-eco`` and found each
within its tolerance. Antenna, rebuilt and levels had nothing to judge.

============================================== ============ ============
Figure                                         run 34       run 35
============================================== ============ ============
verdict                                        PASS, 30     PASS, 31
                                               checks       checks,
                                                            release bars
slack items / worst setup / worst hold (ps)    63 / +19.3   63 / +19.3
                                               / +9.8       / +9.8
electrical / clocks / crossings items          19 / 27 / 16 19 / 27 / 16
frozen: cells added / removed / resized /      207 / 76 /   207 / 76 /
moved, nets rerouted                           21 / 6,      21 / 6,
                                               1,861        1,861
core_clk insertion / skew, full, slow (ps),    377.1 / 36.9 377.1 / 36.9
sign-off parasitics
core_clk insertion, full, slow, flow (ps)      372.0        372.0
fab_clk insertion / skew, full, slow (ps),     292.3 / 3.8  292.3 / 3.8
worse of flow and sign-off parasitics
IR drop, worst rail                            1.60%        1.60%
power (sign-off estimate)                      319.6 mW     319.6 mW
mutants killed, all / control                  26 of 30 /   26 of 30 /
                                               20 of 20     20 of 20
faults caught                                  7 of 7       7 of 7
placed cells / cell area (um2)                 98,128 /     98,128 /
                                               14,244       14,244
SLVT share                                     15.59%       15.59%
============================================== ============ ============

The timer sessions took 37.2 (``full``), 38.5 (``lite``) and 52.3 minutes
(``shift``) for the constraint audits, 29% of the 180 minutes that
patience 3 allows at most, and 3 to 7 minutes each for the other sessions.
``signoff/reports/vrx-eco.run35.txt`` is the command's summary, with every
timer session's duration. The frozen check's items, the mutants that
survive (9, 18, 25 and 27, as in release 1.0) and the notes of what the
command left out or estimated are as in run 34.

Own checks and hand-off
=======================

Every own step of ``make signoff`` passed on the change's build and the
patched sources: the layout's target checks (12 of 12), the clock report
on the worse of the flow's extraction and the sign-off parasitics (16
figures, none over its limit, none pending), the SLVT share, the
simulations of the patched RTL (among them the mode switch and its clock
pulses, 42,271 judged, none short), the reset handshake of the crossings,
scan shift through every chain, the four-state reset simulation of the
routed netlist and the four-state idle pool simulations of the routed
netlist. Under the release bars no step may stand open in
``signoff/pending``, and none needed to.

The hand-off wrote release 1.1's GDS, LEF, netlist, SPEF and Liberty views
at the slow, typical and fast corners, the Liberty of full and lite apart
(they differ in 80,950 to 91,844 lines), and each mode's flat SDC at each
corner, all nine of which read back alone with the figures of the mode's
own constraints.

Not run here: a second release run. The layout, the figures and the
hand-off equal those of run 34, whose records and timing excerpts
(``signoff/reports/vrx-eco.timing.*.txt``) therefore stand for release 1.1
too.
