============================
Run 09: read merge region
============================

This run kept the read merge of each pool end (1,028 cells an end: the 256
registers of ``west_data`` or ``east_data`` and the cones of their inputs) in a
region above that end's banks, as run 08 proposed, with the layer shares of
25% and 15% again.

Global routing failed with far more overflow than before. The read data of
each bank now climbed its channel the height of the macros and ran along the
band to the merge, and the wire asked for grew by half::

  Total  7112764  3884850  54.62%  16 / 11 / 28486
  39% of the die asks for more than detailed routing can fill, up to 145% near (461.7, 8.0) um.
  With 17558 tracks over 115% and 43 gcell edges short of free tracks

=================================== ========== ==========
Figure                              run 07     run 09
=================================== ========== ==========
global route demand (tracks)        2,600,445  3,884,850
global route, over adjusted tracks  2,133      28,486
global route, short of tracks       0          43
=================================== ========== ==========

The region is dropped. Run 10 instead lets the lower part of each bank
channel, where the read data pins lie (the lower 45% of the macro height),
take cells at half density, so that the merge spreads over more channels and
more of their height while it stays near the pins.
