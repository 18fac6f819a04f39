================================
Run 17: CI flow and scan enable
================================

Runs 17 to 22 ran ``make ci-flow``: the flow from synthesis through detailed
routing, the floorplan and scan target check, and the routed design's check in
full, lite and shift. Each took 5 to 5.5 minutes on 8 threads, and ``make
final`` added half a minute for the final database, the DEF and the GDS.

============================================ ======== ======== ======== ========
Figure                                       run 17   run 18   run 21   run 22
============================================ ======== ======== ======== ========
routed setup WNS, full, slow (ps)            -5.7     0.0      0.0      0.0
routed hold WNS, all modes (ps)              0.0      0.0      0.0      0.0
target check                                 pass     fail     fail     pass
scan enable stages, deepest                  29       over 32  no root  8
============================================ ======== ======== ======== ========

Run 17 missed setup after routing by 5.7 ps on four paths from
``u_pool.reset`` into ``u_writer0.lanes``, which the global routes had shown
as met. The repairs after the tree and after global routing now aim 15 ps
beyond zero (``SETUP_SLACK_MARGIN``), and run 18 met setup in every mode.

Run 18's target check then found 503 scan enable pins more than 32 stages
below ``scan_en``. The timing-driven global placement buffers the enable
before the flow's hook runs, and the hook found one load on the port's net
and built nothing, in every run from run 02 on. The enable ran through the
placement's buffers, hold buffers and inverter pairs, up to 29 stages in run
17 and over 32 in run 18. Runs 19 to 21 changed the hook:

- run 19 kept the hook's tree under dont-touch, which changed nothing, since
  no tree was built,
- run 20 started the tree below the port's input buffer, which found the
  placement's buffers there,
- run 21 removed the placement's buffers and inverters first and built the
  tree (1,024, 64 and 4 buffers), but took the input buffer's own output pin
  for a load, so the enable tree lost its driver. The target check failed on
  20,903 pins, and the routed design's check passed, since it looks for no
  undriven net,
- run 22 takes only input pins as loads.

Run 22 passed every check. Its enable reaches each pin through the port's
buffer and the hook's three levels (8 stages at most, with the repairs' port
buffering). The layouts of runs 21 and before are not to be used for scan.

Run 22 figures, from the routed and extracted design:

============================== ============== ============== ==============
Figure                         full, slow     full, fast     lite, slow
============================== ============== ============== ==============
core clock insertion (ps)      372.2          242.1          370.0
core clock skew (ps)           60.6           53.3           60.6
core clock mux output (ps)     67.5           34.7           65.3
fabric clock insertion (ps)    269.2          167.2          269.2
fabric clock skew (ps)         4.1            4.5            4.1
============================== ============== ============== ==============

The sign-off command, run on run 22's final layout with ``--only
slack,electrical``, passed both: slack 63 of 63 items (worst setup slack
19.9 ps and worst hold slack 9.8 ps over full, lite and shift at its SS, TT
and FF corners) and electrical 19 of 19. On run 15 it had passed clocks (27 of
27 items, in 63 minutes) and electrical, and failed hold in shift on
``scan_in[15]`` to ``u_regs.request_data[6]`` by 7.2 ps (TT) and 30.6 ps (FF),
after which the flow's hold margin at the scan ports went from 50 to 100 ps.
The clocks check was not run on run 22.
