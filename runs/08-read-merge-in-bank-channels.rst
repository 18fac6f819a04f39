=====================================
Run 08: read merge in bank channels
=====================================

Run 07 closed detailed routing with the global router 2,207 tracks over its
adjusted capacity but within the physical tracks everywhere. This run kept
less of each layer back for detailed routing (15% on M2 to M4, 5% on M5 to
M7, from 25% and 15%) and routed with the flow's own settings, on new RTL.

Global routing passed with 473 tracks over the adjusted capacity on 425 gcell
edges and none short of physical tracks, and detailed routing stopped after
its eighth pass with 57 violations::

  Violations left: 21 Short on M6, 10 Lef58EolKeepOut on M6, 4 Cut Spacing on V5, ...
    11 at ( 114.47 10.18 ) - ( 115.09 11.49 ): more nets than tracks
    8 at ( 471.15 14.40 ) - ( 471.65 14.76 ): more nets than tracks
    5 at ( 104.76 13.06 ) - ( 104.82 13.79 ): more nets than tracks

Extraction then refused the layout (RCX-0577, 48 shorts) and the final step
stopped. Every place lies in the channel of pool bank 2 (x 104.7 to 114.7 um)
or bank 5 (x 460.4 to 470.4 um), below y 20 um, where the global router's
tightest gcells had been (139% near 104.9, 12.5 um).

The read merge of each end sat there: of the 256 cells that drive
``u_pool.west_data``, 208 stood in bank 2's channel below y 20 um, and of those
of ``u_pool.east_data``, 213 in bank 5's. The SRAMs' read data pins lie on the
lower 37 um of their pin edges, so three banks' buses met in one channel over
the macros on M6 alone.

Two changes went into run 09:

- The layer shares go back to 25% and 15%, with which run 07 routed clean.
- The read merge of each end (its 256 registers and the 772 cells of their
  input cones, up to the banks' own gates) is kept to a region above that
  end's banks, from the banks' top edge to the core's, so the buses climb
  their own channels and meet where all layers are free.

=================================== ========= =========
Figure                              run 07    run 08
=================================== ========= =========
global route, over adjusted tracks  2,207     473
global route, short of tracks       0         0
router violations at the end        0         57
=================================== ========= =========

The RTL can remove the cause: a merge chained bank by bank inside the bank
module, each bank ORing its data into the result of the bank before it,
carries 256 bits across each bank instead of 512 across one.
