===========================
Run 03: SRAM clock pins
===========================

Run 02 left the SRAMs up to 61 ps behind the registers. A second version
placed each SRAM's buffer at the leaf buffer and made it a BUFx24, and the
full run with it (RTL of 11:05) put the SRAMs at 398 to 530 ps and the
registers at 354 to 406 ps. Pool bank 0's SRAMs have no register of their own
clock net within 140 um, so their buffer drove 26 fF of wire, with 142 ps of
wire delay and 428 ps of slew at the pin.

The tree builder's own handling of the SRAMs was then tried against the
held-back pins on the same placement, each trial from the same placed
database, with the tree alone and no repair. Left on their nets, the SRAMs
join the tree as sinks and are balanced with the registers.

======================================= =========== ========= ========= =========
Trial (full mode, slow corner)          SRAMs held  on their  root      root
                                        back        nets      BUFx12f   BUFx4
======================================= =========== ========= ========= =========
core clock, registers (ps)              354-407     324-351   343-366   348-370
core clock, SRAMs (ps)                  398-529     329-351   353-366   350-370
core clock skew (ps)                    175         28        23        23
core clock mux output (ps)              83          79        76        57
fabric clock skew (ps)                  25          2         n/a       n/a
======================================= =========== ========= ========= =========

The SRAMs stay on their nets, so the tree builder balances them with the
registers, and no SRAM is clocked ahead of its registers, which was the
reason for hanging them on the register tree. A fixed root buffer brings the
mux stage within its 60 ps (BUFx4) but the whole tree 19 ps later, so the
tree builder keeps its own choice of root, a BUFx24, which loads the mux with
12 fF. The mux stage then takes 79 ps, over its share of the budget, and the
whole insertion delay is 351 ps, under 380.
