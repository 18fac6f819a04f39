=====================================================
Run 32: release 1.0.1, the release sign-off repeated
=====================================================

Run 31's command, ``make signoff RELEASE=1`` on a fresh clone of commit
a18d78a, was repeated on a slower machine of the same kind. The flow rebuilt
the layout with every own figure equal to run 31's, 25 checks of the sign-off
command passed, and every own check passed, but the verdict was SIGNOFF FAIL.
The constraint audit of ``full`` at the slow corner was stopped at the
command's 60-minute time-out, so ``sdc``, ``exceptions``, ``clocks`` and
``constrained`` could not run and ``record`` missed their figures::

   ERROR sdc          0 of 1 items passed, 9280 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   FAIL  record       12 of 13 items passed, 0 s
   SIGNOFF FAIL vrx (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions, record

The audits of run 30 had taken 34 (``full``), 36 (``lite``) and 47 minutes
(``shift``), so they finished inside the time-out only on a quick and quiet
machine.

Cause
=====

The audit was run again on run 30's layout with timestamps around each of
its steps, ``full`` and ``shift`` side by side on an otherwise idle machine.
The whole audit took 31.5 minutes in ``full`` and 46.4 in ``shift``. The
port census searches the paths from each of the 1,234 inputs and to each of
the 389 outputs, once before the exceptions and once after. A search to an
output took about 1 ms, and a search from an input 0.57 s on average before
the exceptions and 0.77 s after in ``full``, and 1.03 and 1.07 s in
``shift``, however small the input's fan-out. Those searches took 27.5 of
the 31.5 minutes in ``full`` and 43.4 of the 46.4 in ``shift``. The
timer's debug output showed 8 to 18 arrivals in one such search, and a
profile of 40 of them put the time in the walk over every timed endpoint
(``VisitPathEnds``) and its gated clock and exception tests. In ``shift`` a
fifth of each search went to looking up the disabled timing arcs of the
20,700 scan flops (``set_disable_timing -from CLK -to D``), which the mode
needs so that the deselected functional paths are not timed on
``scan_clk``. The searches between each pair of clocks took 3 to 9 s each.

The warnings ``No common period was found between clocks`` come once per
search: the timer rebuilds its cycle accounting of the pairs of asynchronous
clocks (``core_clk`` with ``mac_clk``, ``fab_clk`` and ``apb_clk``, and the
two core sources) each time. The profile shows no measurable time there,
and every such pair is bounded by ``set_max_delay -ignore_clock_latency``
with a hold false path, so the warnings change no figure.

Input delays given as numbers in place of ``-reference_pin`` made no
difference to the search time (0.45 s against 0.46 s on the same port). No
budget, bound or exception of the constraints makes the audits slower than
the design's port and endpoint counts do, so the constraints stay as
released, and so does the layout.

Fix
===

``signoff/vrx.toml`` gives the command ``patience = 3``, which triples every
tool's time-out and gives an audit 180 minutes. The sign-off excerpt now
lists the duration of every timer session against its time-out, so the
margin shows in every later run.

Run 32
======

Run 32 took a fresh clone of commit cfb068a, which holds the patience and
the excerpt, beside the locked limits, with an empty ``build/``, through one
``make signoff RELEASE=1``. The flow ran on 8 threads and the sign-off
command on 4, while other work shared the machine. The command gave SIGNOFF
PASS under the release bars, with 30 checks passed and frozen, antenna,
rebuilt and levels not applicable, and every own check passed.

=================== ======= =========================
Timer session       Minutes Share of the time-out
=================== ======= =========================
``full``, audit     34.8    19% of 180 minutes
``lite``, audit     35.5    20%
``shift``, audit    49.2    27%
longest other       7.1     4% (``shift`` at SS)
=================== ======= =========================

The flow rebuilt run 30's layout bit for bit. Every database below has the
SHA-1 that run 30's build had.

============================== ========================================
File                           SHA-1
============================== ========================================
``synth/vrx.v``                131cc08a1477915666109139f2f2c2ac8a2f8a46
``1_synth.odb``                31834f03d24d2a8c558753a016dab19b9059d7ea
``2_1_floorplan.odb``          17cfc702aee3c1320dc8da66b07098af3f1b4199
``2_2_floorplan_macro.odb``    ea9e385693e29cc57426a88c727b14d3166f58a3
``2_3_floorplan_tapcell.odb``  6d456b68ec1bd0774e362fcec594a1062bb038bb
``2_floorplan.odb``            4f6ab92db41d073e7204760825f4daa8e95c1b17
``3_1_place_gp_skip_io.odb``   df376d8a21bc96952a46ae4103b129a928fb772b
``3_2_place_iop.odb``          045a9afbaec71f58c612fe5fb5266e62fc692567
``3_3_place_gp.odb``           73076301cd1ac164a726aef65a9f10d271fef59d
``3_4_place_resized.odb``      75cb9153ab180036358253033e9feef2c4eb31a7
``3_place.odb``                a3e942bd859d7f6541f1b5c1d87c39169ef5887b
``4_cts.odb``                  79ae43dd41d465e3b60f8953c85786c64beec946
``5_1_grt.odb``                2d8916897b886dfb4af405d003e5c882e9051845
``5_2_route.odb``              287f05dfd285136254675b654e76de97e685a545
``5_3_fillcell.odb``           8355806b79ada22f2804ab227135dcc195ef9cc4
``5_route.odb``                60d74e95c0eca1b23ff577190ddd97b347d09133
``6_final.odb``                e3b3c042f31df0f0d51387d40379d1350585a527
``6_final.v``                  6241e5de6c3af4798f5d670ec3247683849cfffe
``6_final.def``                ae07e5e99c0124f1a332b0aa122090bcbf0da3a9
============================== ========================================

``2_4_floorplan_pdn.odb`` equals ``2_floorplan.odb``, ``3_5_place_dp.odb``
equals ``3_place.odb``, ``4_1_cts.odb`` equals ``4_cts.odb``, and
``5_4_eco.odb`` and ``6_1_fill.odb`` equal ``5_route.odb``.

============================================== ============ ============
Figure                                         run 31       run 32
============================================== ============ ============
sign-off verdict, release bars                 PASS, 30     PASS, 30
                                               checks       checks
slack items / worst setup / worst hold (ps)    63 / +24.3   63 / +24.3
                                               / +9.7       / +9.7
electrical / clocks items                      19 / 27      19 / 27
IR drop, worst rail                            1.60%        1.60%
mutants killed, all / control                  26 of 30 /   26 of 30 /
                                               20 of 20     20 of 20
faults caught / record check                   4 of 4 /     4 of 4 /
                                               18 of 18     18 of 18
core_clk insertion / skew, full, slow (ps)     370.6 / 32.9 370.6 / 32.9
audits full / lite / shift (minutes)           not kept     34.8 / 35.5
                                                            / 49.2
============================================== ============ ============

``signoff/reports/vrx.run32.txt`` is the command's summary of run 32. The
slower machine's own audit durations were not kept beyond the one that timed
out, so the margin that patience 3 leaves there is judged from this machine's
durations and the reported factor of 1.5 to 3 between the two machines.
