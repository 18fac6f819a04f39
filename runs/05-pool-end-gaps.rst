======================
Run 05: pool end gaps
======================

In run 05 the router's worst cut lay at x 175 um, where pool bank 3 ends and
the port 0 ingest fifos began::

  1922 nets must cross the edge of the area from (0.0, 0.0) to (175.0, 115.0) um,
  but at these settings the router counts 1216 tracks across it

The banks block M1 to M4 from y 1 to 85 um and the fifo row blocked them from
y 82 to 110 um, so only M6 and 5 um at the top edge crossed into the west end.
Two changes went into run 06:

- The ingest fifo channels narrow from 6.7 to 5.1 um, so that each fifo row
  ends 8 um short of its pool end, and the flow table and context row starts
  8 um east of bank 3. The band above the banks then meets the centre with all
  layers free.
- Global routing keeps 85% of the tracks on M5 to M7, which have no pin
  access and whose power straps the router already counts, and 75% on M2 to
  M4 as before.

=============================== ========== ==========
Figure                          run 05     run 06
=============================== ========== ==========
global route overflow           18,975     7,173
M6 overflow                     10,762     2,038
worst cut, nets / tracks        1922/1216  1158/1023
share of the die over 100%      4.7%       15%
=============================== ========== ==========

The remaining overflow lies in two places, 3,470 in the channel of pool bank 2
and 1,925 in that of bank 5, both below y 20 um. The SRAMs' read data pins
lie on the lower 37 um of each macro's pin edge. The read merge of each end
(``west_data``, the OR of four banks' 256 bits, already ANDed with each bank's
select) is placed by the placer where its inputs meet, in bank 2's channel for
the west end, so 512 bits from banks 0 and 1 cross bank 1's second macro and
bank 2's first on M6 alone, beside 256 from bank 3. This is a fault of the RTL's
structure that placement cannot mend: a merge chained bank by bank, each bank
ORing its own data into the result of the bank before it inside its own module,
carries 256 bits across each bank.

With new RTL, run 07 went on with the overflow accepted, to see how far
detailed routing gets.
