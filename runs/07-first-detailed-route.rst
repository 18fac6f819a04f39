============================
Run 07: first detailed route
============================

With the floorplan of run 06 and new RTL, this run went through global routing
with the overflow accepted (``-allow_congestion`` on the command line, not in
the flow's settings) to see whether detailed routing closes. The whole flow,
synthesis included, took 7 minutes 12 seconds on 8 threads, of which detailed
routing took 163 seconds.

The global router ended 2,207 tracks over its adjusted capacity on 1,770 gcell
edges, and reported that all of them had free physical tracks::

  1770 gcell edges exceed the adjusted capacity by 2207 tracks; all have free tracks.

Detailed routing fell from 18,329 violations in its first pass to none in its
eleventh. The routed design's own checks (``make ci-check``, extracted
parasitics, each mode with both corners) passed in full and lite: no
unconstrained endpoint, no constraint that matches nothing, legal macros,
connected supplies, every net routed, no router violation, and no negative
slack. Shift failed hold.

=================================== ========= ========== =========
Figure                              placed    global     routed
                                              route
=================================== ========= ========== =========
setup WNS, slow (ps)                -176.0    -68.8      0.0
setup TNS, slow (ps)                -23,828   -1,363     0
hold WNS, full, fast (ps)           -9.3      0.0        0.0
hold WNS, shift, slow (ps)          n/a       n/a        -367.1
cells                               83,627    99,551     99,551
design area (um2)                   n/a       44,761     44,761
=================================== ========= ========== =========

The placed figures are before setup repair, on ideal clocks, and the global
route figures after the flow's repair there, both with the flow's own
constraints. The routed figures are from the mode's constraints with
extracted parasitics.

The setup misses at the global route were the pool's write buses, 48 of the 63
endpoints, such as ``u_pool.bus0_data[208]`` to
``u_pool.g_bank[0].u_bank.bank_data[208]`` at -68.8 ps: each bus register in the
centre drives all eight banks, up to 290 um away at either end. With
extracted parasitics these paths met timing.

In shift, every scan flop is clocked by ``scan_clk`` through the tree of its
own domain, and the library's check on D holds without a condition on SE, so
the functional paths between domains are held to ``scan_clk`` across trees of
different insertion delay: ``u_regs.u_xing_reset.a_request`` to
``u_regs.u_xing_reset.u_b_peer_request.sync_stage0`` (APB to core) missed hold
by 367 ps at the slow corner and 238 ps at the fast one. Run 12 takes this up.

The first attempt to check the routed design read no parasitics, since
extraction reaches the timer only through a SPEF file, and reported hold
misses in full mode that were not there. ``flow/ci_check.tcl`` and
``flow/clock_report.tcl`` now write and read the SPEF file.
