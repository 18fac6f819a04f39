===========================================================
Runs 39 and 41: the price of speed, and the scan enable
===========================================================

Run 39 (commit 96df816) kept run 38's gate copies by 50 um, dropped its slew
margin, and let repair spend ten times the default area on a percent of the
period, with long late nets given room on global routes. The place-and-route
tool's own repair messages had asked for both where the rows had room, and
the core had 16,200 um2 free at the end of run 37.

================================ ========= ========= ========= ==========
After                            full SS   lite SS   hold FF   cells
                                 setup     setup     (ps)
                                 (ps)      (ps)
================================ ========= ========= ========= ==========
tree and its repair (flow SDC)   -24.9     n/a       n/a       91,999
detailed routing                 -37.1     -9.6      8.6       n/a
change stage on the routed       +10.3     +12.4     8.6       94,776
database
================================ ========= ========= ========= ==========

These are the flow's figures with its extraction. The sign-off command,
run on this layout with ``--only`` for its layout and timing checks, passed
slack (63 of 63), electrical, frozen (outline, pins and their order against
release 1.1), placement, grid, macros and routing, and the bounded crossing
of finding G1 had +66.2 ps in ``full`` and ``lite``.

Its power check then failed: the workload on the final netlist saw BREADY
low while the fabric side was out of reset. The equivalence check found the
final netlist different from the RTL, and a check of the databases of each
step found the difference first in global placement (``3_3_place_gp``),
whose last hook builds the scan enable tree. That step removes the buffers
and inverter pairs that timing-driven placement had put on the enable, but
took them by the names BUF, HB and INV. At 0.625 ns the placement had used a
clock inverter, CKINVDCx16, whose partner the step removed while the
CKINVDCx16 stayed, so every scan flop behind it saw ``scan_en`` inverted and
took SI in functional use::

   scan_en -> input6509 (BUFx2) -> scan_enable_buffer_2_1 (BUFx12f)
     -> scan_enable_buffer_1_20 (BUFx12f) -> scan_enable_buffer_0_320 (BUFx4)
     -> rebuffer14759 (CKINVDCx16) -> rebuffer14769 (BUFx3) -> SE of u_tile.fab_reset

The step now takes clock inverters as inverters and stops when an enable
pin lies behind an odd number of them. On run 39's placement it stops with
``u_regs.apb_reset$_DFF_P_/SE lies behind an odd number of inverters``. The
released layouts never had a clock inverter on the enable, and releases 1.0
and 1.1 rebuilt with the mended step gave their recorded SHA-1 (19 of 19 and
8 of 8 files, commit 93e2933). Runs 37 to 40 had the same fault, so their
timing in the sign-off modes, which hold ``scan_en`` at 0, is not a measure
of the grade; the flow's own constraints leave ``scan_en`` free and time
both inputs of every scan flop, so their flow figures stand.

Run 41 is run 39 again with the mended step (commit 93e2933). Its final
netlist is equivalent to the grade's RTL.

================================ ========= ========= ========= ==========
After                            full SS   lite SS   hold FF   core_clk
                                 setup     setup     (ps)      insertion
                                 (ps)      (ps)                (ps)
================================ ========= ========= ========= ==========
tree and its repair (flow SDC)   -43.7     n/a       n/a       366.3
detailed routing                 -51.7     -14.8     7.0       392.4
change stage                     +5.7      +11.3     7.0       392.0
================================ ========= ========= ========= ==========

Setup and hold close in the flow, but ``core_clk`` reaches its latest
register 392.0 ps after the pin (flow extraction, full, SS), over the
specification's 380 ps, with 43.5 ps of skew. On placement parasitics the
tree read 366.3 ps. Global routes made it 425.0 ps and detailed routes
392.4 ps, before the change stage, which left it as it was. The latest
register, ``u_regs.u_request_sync.sync_stage1``, hangs on a branch of seven
buffers that runs west to x = 190 um, back east to 219 um and west again to
143 um; one of its nets, ``clknet_leaf_13``, was routed 198 um for a span of
133 um. Run 40 and the runs after it work on the tree.
