====
Runs
====

Each run took the design at ``LANES`` 4 (3 from run 23 on) from synthesis, on the RTL of its
time, through the flow on 8 threads. The RTL changed between most runs. A
record of each run that decided something stands beside this table.

Setup WNS and TNS are at the slow corner and hold WNS is the worst of both
corners. Up to run 06 they come from the flow's own constraints with
placement parasitics, after repair at the last stage reached. From run 07 on
they are the routed design's, extracted, from the constraints of each mode:
setup the worse of full and lite, hold the worst of the three modes.
Overflow is the global router's, in tracks over the capacity that it keeps
for detailed routing. Area is the cells' and macros' as the flow reports it
at the last stage reached.

===== ====================== ========= ========= ======== ========= ===== =========== =============================
Run   Stage reached          Setup WNS Setup TNS Hold WNS Overflow  DRC   Area (um2)  Record
===== ====================== ========= ========= ======== ========= ===== =========== =============================
00    trial clock tree       -209.5    -70,375   -12.0    not run   n/a   43,168      before repair in the flow
01    clock tree             -115.0    -43,781   -135.8   not run   n/a   not kept    ``01-repair-after-placement-and-tree.rst``
02    clock tree             0.0       0         0.0      not run   n/a   not kept    ``02-scan-enable-and-clock-gates.rst``
03    clock tree             -8.5      -13.3     -6.0     not run   n/a   not kept    ``03-sram-clock-pins.rst``
04    global route, failed   0.0       0         0.0      85,190    n/a   43,180      ``04-macro-stack-in-the-centre.rst``
05    global route, failed   not kept  not kept  not kept 18,975    n/a   not kept    ``04-macro-stack-in-the-centre.rst``
06    global route, failed   0.0       0         0.0      7,173     n/a   43,426      ``05-pool-end-gaps.rst``
07    detailed route         0.0       0         -367.1   2,207     0     44,761      ``07-first-detailed-route.rst``
08    detailed route         n/a       n/a       n/a      473       57    not kept    ``08-read-merge-in-bank-channels.rst``
09    global route, failed   n/a       n/a       n/a      28,486    n/a   not kept    ``09-read-merge-region.rst``
10    final                  0.0       0         -575.8   2,057     0     not kept    ``10-first-final-layout.rst``
11    final                  not run   not run   not run  not kept  0     44,858      ``11-clock-tree-on-the-routes.rst``
12    final                  0.0       0         -258.5   not kept  0     not kept    ``11-clock-tree-on-the-routes.rst``
13    final                  -2.5      not kept  -159.3   1,327     0     44,943      ``12-shift-mode.rst``
14    final                  0.0       0         -98.6    1,390     0     44,918      ``12-shift-mode.rst``
15    final                  0.0       0         0.0      1,931     0     45,000      ``12-shift-mode.rst``
16    check of run 15        n/a       n/a       n/a      n/a       n/a   n/a         ``16-routed-design-check-on-bad-inputs.rst``
17    detailed route (CI)    -5.7      not kept  0.0      1,433     0     44,922      ``17-ci-flow-and-scan-enable.rst``
18    final                  0.0       0         0.0      not kept  0     not kept    ``17-ci-flow-and-scan-enable.rst``
19    final                  not run   not run   not run  not kept  0     not kept    ``17-ci-flow-and-scan-enable.rst``
20    final                  not run   not run   not run  not kept  0     not kept    ``17-ci-flow-and-scan-enable.rst``
21    final                  0.0       0         0.0      not kept  0     not kept    ``17-ci-flow-and-scan-enable.rst``
22    final                  0.0       0         0.0      1,021     0     45,122      ``17-ci-flow-and-scan-enable.rst``
23    detailed route (CI)    -60.7     not kept  0.0      not kept  0     not kept    ``23-three-lanes.rst``
24    detailed route (CI)    0.0       0         -88.7    not kept  0     not kept    ``23-three-lanes.rst``
25    final                  0.0       0         -21.3    not kept  0     not kept    ``23-three-lanes.rst``
26    final, change stage    0.0       0         0.0      1,228     0     44,503      ``26-clock-gate-copies-and-eco.rst``
27    final, change stage    0.0       0         0.0      not kept  0     not kept    ``27-power-grid.rst``
28    final, change stage    0.0       0         0.0      1,901     0     44,577      ``27-power-grid.rst``
29    final, change stage    0.0       0         0.0      1,484     0     44,722      ``29-scan-enable-slew.rst``
30    final, change stage    0.0       0         0.0      1,484     0     44,722      ``30-clean-checkout-and-release.rst``
31    final, change stage    0.0       0         0.0      1,484     0     44,722      ``30-clean-checkout-and-release.rst``
32    final, change stage    0.0       0         0.0      1,484     0     44,722      ``32-release-1.0.1.rst``
33    change of release 1.1  0.0       0         0.0      n/a       0     not kept    ``33-release-1.1-change.rst``
34    sign-off of 1.1        0.0       0         0.0      n/a       0     not kept    ``34-release-1.1-signoff.rst``
35    release run of 1.1     0.0       0         0.0      n/a       0     not kept    ``35-release-1.1.rst``
36    grade 1600, tree       -40.7     -1,001    n/a      not run   n/a   not kept    ``36-grade-pins-and-first-paths.rst``
37    grade 1600, final      -83.6     -6,935    7.0      not kept  0     not kept    ``36-grade-pins-and-first-paths.rst``
38    grade 1600, global     -108.4    -11,583   n/a      not kept  n/a   not kept    ``38-grade-slew-margin.rst``
      route, stopped
39    grade 1600, final      0.0       0         8.6      not kept  0     not kept    ``39-grade-repair-price-and-scan-enable.rst``
40    grade 1600, tree       n/a       n/a       n/a      n/a       n/a   n/a         ``40-grade-clock-tree-trials.rst``
      trials
41    grade 1600, final      0.0       0         7.0      2,040     0     44,730      ``39-grade-repair-price-and-scan-enable.rst``
42    grade 1600, final      -1.9      -3.4      11.2     1,848     0     44,897      ``40-grade-clock-tree-trials.rst``
43    sign-off of grade 1600 0.1       0         10.3     n/a       0     44,897      ``43-grade-signoff.rst``
44    grade 1600, final      -99.2     -16,789   11.8     1,462     0     44,714      ``44-grade-gate-copy-enables.rst``
45    grade 1600, final      -2.5      -5.3      11.2     1,848     0     44,895      ``44-grade-gate-copy-enables.rst``
46    grade 1600, final      -2.1      -4.2      11.2     1,848     0     44,896      ``46-grade-read-pointer-clock.rst``
47    grade 1600, final      -2.1      not kept  11.2     1,848     0     not kept    ``46-grade-read-pointer-clock.rst``
48    grade 1600, final      -2.1      not kept  11.2     1,848     0     not kept    ``46-grade-read-pointer-clock.rst``
49    grade 1600, final      0.8       0         7.4      1,848     0     44,897      ``46-grade-read-pointer-clock.rst``
50    grade 1600, final      7.5       0         11.2     1,848     0     44,896      ``46-grade-read-pointer-clock.rst``
51    grade 1600, final      7.5       0         11.2     1,848     0     44,896      ``46-grade-read-pointer-clock.rst``
52    sign-off of grade 1600 8.0       0         10.3     n/a       0     44,896      ``52-grade-signoff.rst``
53    release run of 2.0     8.0       0         10.3     n/a       0     44,896      ``53-release-2.0.rst``
54    change of release 1.2  5.7       0         9.8      n/a       0     not kept    ``54-reset-order-change.rst``
54    change of release 2.1  7.5       0         11.2     n/a       0     not kept    ``54-reset-order-change.rst``
55    sign-off of 1.2        19.3      0         9.8      n/a       0     not kept    ``55-release-1.2-signoff.rst``
56    release run of 1.2     19.3      0         9.8      n/a       0     not kept    ``56-release-1.2.rst``
57    sign-off of 2.1        8.0       0         10.3     n/a       0     not kept    ``57-release-2.1-signoff.rst``
58    release run of 2.1     8.0       0         10.3     n/a       0     not kept    ``58-release-2.1.rst``
===== ====================== ========= ========= ======== ========= ===== =========== =============================

Run 00 is the trial clock tree that the flow had before timing repair; its
figures are placed and before any repair. Runs 07, 10 and 12 to 15 missed hold
only in shift, and run 08's detailed routing stopped with 57 violations, so its
extraction and final step did not run. Runs 04 to 06 and 09 stopped at global
routing with edges short of physical tracks. From run 07 on, every global route
that passed had no gcell edge short of physical tracks.

From run 26 on, the routed database passes through a scripted change stage
in every mode at both corners before the final step, and the figures are
the stage's own report after it (the ``eco:`` lines of its log); the
whole sign-off command judged runs 26, 28 to 31. Runs 30 and 31 rebuilt the
layout of run 29 bit for bit from clean checkouts with one ``make signoff``,
and run 31 signed off release 1.0. Its figures are in the README. Run 32
repeated run 31 as release 1.0.1. Runs 33 and 34 built and signed off
release 1.1, the change on release 1.0's routed database, whose figures are
the change stage's; run 35, its release run, rebuilt release 1.0 and the
change bit for bit from a clean checkout and signed off release 1.1.
Runs 36 to 51 built the speed grade 1600 in ``build/vrx1600``; runs 45 to
51 start from run 42's placement and clock tree, which each rebuilt bit for
bit, and differ in the change stage alone, and run 44 in its clock tree
setup. Runs 47 and 48 kept their logs alone. Run 52 ran the grade's
sign-off on run 51's layout, and run 53, its release run, rebuilt releases
1.0 and 1.1 and run 51's layout bit for bit from a clean checkout; the
grade is not signed off. Run 54 built the reset order's change on the
routed databases of release 1.1 (release 1.2) and of the grade (release
2.1), whose figures are the change stage's, run 55 signed off release 1.2
with the sign-off command's own figures, and run 56, its release run,
rebuilt releases 1.0, 1.1 and 1.2 bit for bit from a clean checkout. Run
57 ran release 2.1's sign-off with the sign-off command's own figures, and
run 58, its release run, rebuilt releases 1.0, 1.1, 2.0 and 2.1 bit for bit
from a clean checkout; like release 2.0, release 2.1 is not signed off.

Run 22's clock figures, from ``make clock-report``
on the final database with extracted parasitics, are:

============================= ============== ============== ==============
Figure (run 22)               full, slow     full, fast     lite, slow
============================= ============== ============== ==============
core clock insertion (ps)     372.2          242.1          370.0
core clock skew (ps)          60.6           53.3           60.6
core clock mux output (ps)    67.5           34.7           65.3
core clock gates (ps)         131.4-263.0    75.5-168.5     129.2-260.8
fabric clock insertion (ps)   269.2          167.2          269.2
fabric clock skew (ps)        4.1            4.5            4.1
============================= ============== ============== ==============

The core clock meets its insertion delay of 380 ps and misses its skew of
60 ps by 0.6 ps at the slow corner. In runs 10 to 15 the tree, on other
placements and settings, read 393 to 425 ps and 61 to 92 ps once routed,
against 22 ps on placement parasitics, so the margin is thin. The fabric clock
meets both in every mode, and in lite it is the same tree as in full. The mux
stage, budgeted at 60 ps, takes 67.5 ps: the tree builder's root buffer loads
the mux with 12 fF (run 03).

Run 28's clock figures, from ``make clock-report`` on its final database, which
``flow/clock_limits.py`` judges against 380 and 60 ps:

============================= ============== ============== ==============
Figure (run 28)               full, slow     full, fast     lite, slow
============================= ============== ============== ==============
core clock insertion (ps)     368.6          235.5          366.9
core clock skew (ps)          37.0           25.6           37.0
core clock mux output (ps)    79.8           39.7           78.1
core clock gates (ps)         222.7-340.5    139.6-220.0    221.1-338.9
fabric clock insertion (ps)   292.3          181.7          292.3
fabric clock skew (ps)        3.8            3.8            3.8
============================= ============== ============== ==============

The gate copies (52 gates and copies in this run) and the smaller leaves took
the core clock from 391.0 ps in run 25 to 364.2 ps in run 26 and 368.6 ps in
run 28, whose denser grid changed the placement. The mux stage still takes
more than its 60 ps share, and the later stages make it up.
