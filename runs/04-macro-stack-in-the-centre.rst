===================================
Run 04: macro stack in the centre
===================================

The first global route stopped with overflow (GRT-0116) on a design that met
timing after the tree. The router reported a total overflow of 85,190, most of
it horizontal and on M6::

  M6  1037632  765205  73.75%  6 / 0 / 47885
  2786 nets must cross the edge of the area from (0.0, 0.0) to (260.5, 115.0) um,
  but at these settings the router counts 1721 tracks across it

The overflow by position put 80% of it between x 225 and 325 um. There the
ingest fifos (y 82 to 110), the context macros (y 43 to 76) and the tile fifos
(y 9 to 37) stood in one column, so a cut at x 260 um met 90 um of macro in a
strip 115 um high. Macros block M1 to M4, M5 and M7 run north and south, and
the buses that run the length of the strip had only M6 and about 24 um of free
height to cross the centre.

The tile fifos, the flow table with the context macros, and the allocator now
stand in rows of their own x range below the ingest fifos, so that a cut
across the centre meets at most two macros and keeps at least 40 um free.

=============================== ========== ==========
Figure                          run 04     run 05
=============================== ========== ==========
global route overflow           85,190     18,975
M6 overflow                     47,885     10,762
nets across the worst cut       2,786      1,922
tracks across it                1,721      1,216
=============================== ========== ==========

Run 05 moved the worst cut to the west end of the centre, at x 175 um, where
pool bank 3 ends and the port 0 ingest fifos began, which run 06 takes up.
Both runs stopped at global routing, and the timing after the tree was met in
both, with the flow's constraints and placement parasitics.
