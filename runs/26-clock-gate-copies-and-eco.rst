==============================================================
Run 26: clock gate copies, smaller leaves and the change stage
==============================================================

Run 25 left three items open: the core clock's insertion delay (391.0 ps from
the port at the slow corner in full, against 380 ps), one shift hold path
(-21.3 ps fast, -18.2 ps slow, ``scan_in[15]`` to the first flop of the
register domain's chain) and the scan shift simulation. Run 26 took the same
netlist (commit 9d66a01) from the floorplan to GDS with ``make final`` on 8
threads in 6 minutes 42 seconds, and was the first layout that the whole
sign-off command judged.

Core clock tree
===============

The clock path of run 25's latest register, ``u_pool.launch_source[0]``,
read on the final database with extracted parasitics at the slow corner in
full:

============ =================== ============== ==========
Arrival (ps) Cell                Place (um)     Stage
============ =================== ============== ==========
71.7         core clock mux      282, 112       mux output
74.4         BUFx8               288, 77        root
122.5        BUFx24              346, 83        tree
170.1        BUFx12f             306, 73        tree
195.4        BUFx8               317, 78        tree
219.1        ICGx2, pool control 317, 78        clock gate
237.2        BUFx12f             317, 78        behind gate
292.8        BUFx12f             216, 84        behind gate
335.9        BUFx8               152, 93        behind gate
367.4        BUFx4               140, 95        leaf
391.0        register clock pin  139, 94
============ =================== ============== ==========

The pool's control gate drives 59 registers from x = 139 um to x = 500 um.
The tree reached the gate, 35 um from the mux, through four buffers (145 ps,
most of it padding that balances the gate against the rest), and the gate's
own subtree then carried the clock 180 um west (172 ps). Seven of the 28
gates had registers over more than 200 um of the strip, up to 404 um behind
each writer's gate, so the clock crossed the strip once up to the gate and
again behind it.

The tree setup now gives each clock gate a copy for each further 100 um of
the strip that its registers cover, with the same enable, test enable and
clock, and places every gate and copy amid its registers (25 copies, 53
gates in all). The tree's leaves were also limited to 32 registers within
25 um, since the last two stages took 55 ps with up to 64. Trials of the
tree step alone on run 25's placement, by the tree builder's own latency
report (placement parasitics, no derate, from the mux output):

================================================ ===============
Tree step                                        latency (ps)
================================================ ===============
as in run 25                                     275.5 - 297.1
gate copies at 100 um                            271.1 - 288.6
gate copies at 60 um                             276.3 - 296.2
copies at 100 um, slew aim 30 ps                 275.3 - 290.7
copies at 100 um, leaves of 32 within 25 um      260.8 - 280.5
copies at 100 um, leaves of 20 within 18 um      280.0 - 301.5
================================================ ===============

The last setting but one was taken. Copies at 60 um and leaves of 20 were
no better, so the gain is not monotonic, and a placement of its own may read
some picoseconds either way.

Change stage on the routed database
===================================

The routed database now goes through a scripted change stage before the
final step (``make route``): every mode at both corners, extracted, repaired
with 5 ps of margin each way, routed again, and the fillers placed back. On
run 25's routed database it closed the shift hold path (-18.2 to +32.6 ps
slow, -21.3 to +8.4 ps fast) and left setup unchanged in every scene.

Figures
=======

============================================ ============ ============
Figure                                       run 25       run 26
============================================ ============ ============
core_clk insertion, full, slow (ps)          391.0        364.2
core_clk insertion, lite, slow (ps)          389.1        362.7
core_clk insertion, full, fast (ps)          251.6        237.2
core_clk skew, slow / fast (ps)              49.5 / 42.2  43.8 / 37.1
core clock mux output, slow (ps)             71.7         78.8
clock gates' clock pins, slow (ps)           171.8-295.3  212.3-333.3
fab_clk insertion / skew, slow (ps)          290.0 / 4.2  289.1 / 5.1
setup WNS full, slow, before the change (ps) 7.0          30.2
shift hold, slow / fast, before (ps)         -18.2/-21.3  -62.8/-36.3
shift hold, slow / fast, after (ps)          n/a          34.2 / 11.2
router violations after the change           n/a          0
standard cells                               94,689       93,970
SLVT share                                   12.46%       12.88%
placed utilization                           not kept     68.8%
============================================ ============ ============

Setup and hold figures are the change stage's own report (``eco:`` lines),
which reads the mode constraints as sign-off does at the slow and fast
corners. Clock figures are from ``make clock-report`` on the final database.

The whole sign-off command on run 26
====================================

The first run of the whole command on a layout took about an hour with
``-j 4``. Besides the checks that passed:

- ``structure`` failed on the allowed constant outputs: nine of the eleven
  names (``axi_awaddr[4:0]`` and ``axi_awlen[7:4]``) match no finding,
  because those outputs come from registers that stay zero, not from tie
  cells. The list now names ``axi_awsize`` and ``axi_awburst`` alone.
- ``slack`` passed 63 of 64 items; the 64th is the pending row of the shift
  hold path, under which nothing fails any more.
- ``ir`` failed: 24.4 mV (3.49%) on VDD and 23.9 mV (3.42%) on VSS, worst at
  the tile FIFO's data RAMs in the middle of the strip (289.9, 23.0 um), with
  the standard cells there at about 18.5 mV. Run 27 takes this up.

Run 25's attempt at the whole command had stopped the netlist reader at its
first instance whose name is also a net's (the scan clock drivers,
``scan_clock_centre`` and seven more), which failed the rtl, structure,
crossings, equivalence and IR checks and left those nets without parasitics.
The drivers' nets now carry a ``_net`` suffix.
