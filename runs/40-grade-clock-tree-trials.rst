==============================================
Runs 40 and 42: the core clock tree at 1.6 GHz
==============================================

Run 41 met setup and hold in the flow but read 392.0 ps of ``core_clk``
insertion once routed, over the specification's 380 ps and far from the
grade's aim of 360 ps. Its tree read 366.3 ps on placement parasitics, so
the tree itself sat near the aim and routing added 26 ps, where release 1.0
added 7 ps.

Cause
=====

The tree builder balances every branch to the deepest. With clock gate
copies by 50 um of the strip, the deepest branches were behind copies of
1,282 (``u_parser0``), 1,257 (``u_tile``) and 799 registers, each with three
buffer levels below its gate. The other branches were delayed to meet them
with extra levels, such as the seven buffers in front of
``u_regs.u_request_sync.sync_stage1``, whose nets wandered west, east and
west again (``clknet_leaf_13`` routed 198 um for a span of 133 um on the two
upper signal layers, which also carry the strip's long data wires).

Trials
======

Run 40 took run 41's placement (bit for bit the same from run 39's
settings with the mended scan enable step) through the tree with one change
at a time. The figures are ``core_clk`` insertion at the slow corner in
``full``, on placement parasitics after the tree and its repair, with the
worst setup slack of the flow's constraints at that point (scan input
paths aside), and where the trial was routed, the final figures with the
flow's extraction after the change stage.

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 30

   * - Change from run 41
     - At the tree (ps)
     - Setup (ps)
     - Routed
   * - none (run 41)
     - 366.3
     - -43.7
     - 392.0 ps, setup +5.7 ps
   * - gate copies by 25 um, on run 39's placement
     - 355.2
     - -26.8
     - setup -75.6 ps
   * - slew aim of the tree 60 ps
     - 384.9
     - -37.4
     -
   * - leaves of 64 registers within 40 um
     - 377.0
     - -32.3
     -
   * - root buffer BUFx8
     - 398.1
     - -64.5
     -
   * - leaves of 48 within 35 um, root BUFx8
     - 414.3
     - -72.8
     -
   * - skew limit 55 ps
     - 386.7
     - -39.7
     -
   * - gate copies by 25 um, skew limit 55 ps
     - 365.7
     - -33.0
     -
   * - wide rules on every level of the tree
     - 366.3
     - -43.7
     - 382.2 ps, setup -83.6 ps
   * - trunk on M4 to M7
     - 366.3
     - -43.7
     - 381.8 ps, setup +7.0 ps
   * - gate copies of at most 256 registers
     - 361.8
     - -31.7
     -
   * - gate copies of at most 128 registers
     - 356.1
     - -23.2
     - 369.6 ps, skew 55.2 ps, setup -1.9 ps
   * - gate copies of at most 64 registers
     - 380.6
     - -27.2
     -
   * - at most 128, trunk on M4 to M7
     - 356.1
     - -23.2
     - 364.3 ps, setup -59.6 ps (crossbar)

The tree builder's own settings (slew aim, leaf size, root cell, skew
limit) moved insertion by up to 48 ps either way without a pattern. The
cause above was answered by gate copies of at most 128 registers, halved
across the longer side of their group: 198 copies, a shallower subtree
below each, and 22 ps less insertion once routed. With the trunk also free
to use M4, insertion fell a further 5 ps, but the crossbar's bank buses,
which run on the same horizontal layers, then missed by 59.6 ps at 273
endpoints, so the trunk keeps M6 and M7.

Run 42 is run 41 with gate copies of at most 128 registers, built by the
committed flow (commit 91a2b9f).
