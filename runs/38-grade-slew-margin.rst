======================================
Run 38: a tighter slew on every net
======================================

Run 37's crossbar and enable wires had x3 and x4 repeaters at 100 to 140 ps
of slew. Run 38 had every design-rule repair fix slew to 30% of Liberty's
320 ps (``SLEW_MARGIN`` 70) and gave each clock gate a copy for each further
50 um of its registers instead of 100 um.

Design-rule repair at placement inserted 1,229 buffers and resized 840
cells, and the placed design grew from 81,706 to 87,598 cells. The tree and
its repair took it to 102,431 and global routing to 106,579 cells, with 22.0%
SLVT. Setup at global route missed by 108.4 ps at 458 endpoints (run 37:
61.5 ps at 109). The crossbar's wires now carried chains of slew buffers
instead of long repeaters::

   u_pool.bus1_data[233]/QN        86.7   448.9
   rebuffer10176/Y     (BUFx3)     32.4   481.3
   load_slew49289/Y    (BUFx3)     37.7   519.0
   load_slew74292/Y    (BUFx3)     39.9   558.9
   ... 10 more buffers and inverters of x3 and x4 ...
   remap79473/Y        (OAI21x1)   20.6  1026.2
   slack                                 -101.3

The margin bought small buffers on every long net and crowded the rows, and
it was taken out. The run was stopped in detailed routing. The gate copies
by 50 um took ``core_clk`` from 373.2 to 366.2 ps at the tree on placement
parasitics, and stayed for run 39.
