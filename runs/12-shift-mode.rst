==================
Run 12: shift mode
==================

In shift every scan flop takes ``scan_clk`` through the mux and tree of its
own domain. The core tree is about 200 ps longer than the mac, fabric and
register trees, and the library keeps one check on D that does not depend on
SE, so the routed design of run 07 missed hold in shift by 367 ps on
functional paths between domains. Four runs closed it.

- Run 12 delayed the mac, fabric and register trees at their roots until the
  mean arrival at their registers matched the core tree's, in the functional
  clocks.
- Run 13 balanced them in shift instead, with a clock on ``scan_clk`` and
  ``test_mode`` held high while the trees are measured. The scan clock's way
  from the west pin to the muxes in the centre, which the repairs had
  buffered as a data net (a hold buffer, a BUFx12f and a BUFx16f over
  285 um), put the core tree's arrival in shift at 644 ps, and the register
  tree took 21 buffers to follow it.
- Run 14 gave the scan clock repeaters of its own, a BUFx12f every 60 um or
  less from the pin to the core clock mux, on M6 and M7, and a driver at the
  fabric mux. The shift SDC stops the check on D of the scan flops, since
  ``scan_en`` selects SI.
- Run 15 timed each chain's ``scan_in`` and ``scan_out`` in the flow's
  constraints against the functional clock of its domain, with 50 ps more
  hold for the offset between the trees in shift, so that hold repair pads
  them. The sign-off command still found ``scan_in[15]`` short by 30.6 ps at
  its FF corner on run 15, and the margin is 100 ps from run 17 on.

============================================ ======== ======== ======== ========
Figure (routed, extracted)                   run 12   run 13   run 14   run 15
============================================ ======== ======== ======== ========
shift hold WNS, slow (ps)                    -258.5   -159.3   -98.6    0.0
shift hold WNS, fast (ps)                    -180.9   -74.4    -57.5    0.0
core tree arrival in shift, placement (ps)   n/a      644      553      565
buffers at the register tree's root          8        21       17       16
full setup WNS, slow (ps)                    0.0      -2.5     0.0      0.0
fabric clock insertion, slow (ps)            357.5    290.5    290.3    295.9
============================================ ======== ======== ======== ========

After run 14, the misses were only the paths from ``scan_in`` to the first
flop of a chain: 2 endpoints at the slow corner and 10 at the fast one. Routed
and extracted, the register tree reached its flops at 561 ps in shift on
average, the mac tree at 529, the core tree at 522 and the fabric tree at 497,
so the balance made at placement holds to about 40 ps.

In run 14 the shift SDC named the scan flops by library cell, and at the fast
corner, in a session with both corners, those cells were not the linked ones
(STA-3526), which the routed design's check counts as a constraint that
matches nothing. Run 15 names the instances instead. The sign-off command's
early checks then found the reset pins ``rst_mac_n``, ``rst_fab_n`` and
``rst_apb_n`` timed by nothing in shift, since their only loads are the D pins
of the reset synchronizers' first stages, so the synchronizers in
``u_clocks`` keep their check on D. The functional
constraints lost their scan port lines to ``constraints/vrx_scan_ports.sdc``,
which full and lite source, so that the flow's constraints can time the same
ports their own way.
