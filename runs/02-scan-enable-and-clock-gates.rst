========================================
Run 02: scan enable tree and clock gates
========================================

This run moved the hook that builds the scan enable tree to the last global
placement, and moved each clock gate to the centre of its loads before the
tree. The hook built no tree until run 22 (see run 17's record), since the
timing-driven placement had already buffered the enable. The sign-off
command's electrical checks passed on runs 15 and 22. Each SRAM clock pin got
a BUFx12f of its own, fed from the net of the nearest register leaf of its
clock and placed halfway to the pin.

After repair, no endpoint missed setup or hold at either corner with the
flow's constraints and placement parasitics. The tree builder's own figure
for the core tree, from the mux output, fell from 288 to 310 ps in run 01 to
246 to 262 ps, and its depth from 12 to 8 levels.

============================================= ========= =========
Figure (full mode, slow corner, placement)    run 01    run 02
============================================= ========= =========
core clock, registers (ps)                    358-636   312-369
core clock, SRAMs (ps)                        410-747   341-430
core clock skew, registers and SRAMs (ps)     389       118
core clock mux output (ps)                    58        75
after the tree, setup WNS after repair (ps)   -115.0    0.0
after the tree, hold WNS after repair (ps)    -135.8    0.0
cells after repair                            99,778    97,996
============================================= ========= =========

The registers met the skew of 60 ps, the SRAMs did not: those of pool bank 0
and of port 1's ingest fifos came last, up to 61 ps after the registers. The
RTL changed between the two runs, so the cell counts differ for that reason
too.
