==========================
Runs 27 and 28: power grid
==========================

The whole sign-off command on run 26 found a static drop of 24.4 mV on VDD
(3.49% of the 0.7 V at which it reads the drop) and 23.9 mV on VSS, against
2%, worst at the tile FIFO's data RAMs in the middle of the strip (289.9,
23.0 um), with the standard cells there at about 18.5 mV. It feeds each net
over its M9 straps, with the macros at the specification's 3 and 1.5 mW and
the cells at the workload's activity (0.319 W in all).

With the supply ideal along every M9 strap, the drop is all on the way down
the grid. A budget of the resistances that the command uses, for a tile of
the middle at about twice the mean current density, put most of it along M7
between M8 straps 21.6 um apart (about 6.6 mV), along M8 between M9 straps
21.6 um apart (4.4 mV) and in the M7 to M8 vias (3.3 mV), and the rest in
the M5 to M6 vias, along M6 and M5 and in the rails' via stacks, 1 to 2.4 mV
each. Runs 27 and 28 took the design from the floorplan to GDS in a build
folder of their own, and the IR check alone judged each
(``signoff run ... -D build=FOLDER --only ir``).

==================================================== ======== ======== ========
Grid                                                 run 26   run 27   run 28
==================================================== ======== ======== ========
M5 straps, width (um)                                0.12     0.12     0.216
M7 straps, pitch (um)                                10.8     10.8     5.4
M8 and M9 straps, pitch (um)                         21.6     10.8     10.8
M9 pin shapes per net                                27       53       53
worst drop, VDD (mV)                                 24.4     15.9     11.2
worst drop, VDD (% of 0.7 V)                         3.49     2.27     1.60
worst drop, VSS (% of 0.7 V)                         3.42     2.20     not kept
setup WNS full, slow, after the change stage (ps)    30.2     14.0     22.7
hold WNS, all modes, after the change stage (ps)     11.2     13.7     11.8
router markers before the change stage               0        not kept 2
==================================================== ======== ======== ========

M8 and M9 carry no signal, so run 27 set them at the pitch of M7, which
halves the current of each M7 and M8 segment and the length between taps.
The worst point stayed at the tile FIFO's RAMs. Of the rest, the M5 to M6
vias, M6 between the M7 straps and M7 with its vias weighed most; M5 and M7
carried about a fifth of their signal tracks at global routing, so run 28
widened the M5 straps to 0.216 um (the widths that the layer allows go
0.12, 0.216, 0.312) and halved the M7 pitch. Global routing of run 28 then
used 20% of the signal tracks left on M5 and 22% on M7, and M6 stayed the
busiest layer at 62%.

Run 28's detailed routing ended with two end-of-line markers on M2 at a pin
of ``u_ingest0.out_data[511]``, which eleven rounds did not clear. The change
stage now ends with the router's own mending of leftover markers and a check
of the whole wiring; run 28's check found no violation. Run 28 is the layout
that the whole sign-off command judged next.
