==============================================================
Run 54: the reset order's change on releases 1.1 and 2.0
==============================================================

Run 54 built the change of releases 1.2 and 2.1 on commit 8d76f1e. An empty
``build/`` first rebuilt release 1.0 (19 of 19 files with run 32's SHA-1),
release 1.1 (8 of 8 with run 35's) and the grade's release 2.0 (final DEF,
final netlist, final and routed databases with run 53's SHA-1). ``make
eco2-final`` then ran the change on release 1.1's final database, and
``make GRADE=1600 eco2-final`` on the grade's, each with the scripts of
release 1.1's change and the flow settings of the layout that it changes.

Cause
=====

Two faults of the reset order at the crossings were shown on release 1.1's
RTL and netlist, and on the grade's netlist, before any change:

- The register response. A core reset clears ``u_regs.response_data``
  about 13 ns after ``rst_core_n`` falls, once the core clock runs again,
  while the APB side takes the response on the synchronized acknowledge
  and sees the hold two ``apb_clk`` flops later. The read of ``ID`` that
  the vector generator's patch adds to ``reset_min`` ends OKAY with
  0x00000000 at 9 of its 16 points (the reset falling 20 to 28 ns after
  the ``PENABLE`` edge), at 0.678 and at 0.625 ns::

     ERROR t=32826.700 ns phase 18: APB read returned 0x00000000, expected 0x56525801
     test reset_min: 9 failures, first: t=32826.700 ns phase 18: APB read returned 0x00000000, expected 0x56525801

- The tile writer's crossing. Side B in ``B_STOP`` takes side A's request
  through its synchronizer, and side A is the core, whose request has no
  value until the stopped core clock has run its reset. With ``rst_fab_n``
  released 2 ns or more before ``rst_core_n`` the handshake, and the AXI4
  outputs with it, stay unknown in four states::

     xcheck-netlist: released at 52:52:50:52 ns: XCHECK FAIL 1021
     XCHECK ERROR steady, pll: control outputs 00xxx100 and irq 0 at 2002000

Fix
===

``eco/reset_order/reset_order_rtl.patch`` leaves ``response_data`` out of
the core reset and lets side B leave ``B_STOP`` only while side A is out of
reset. The router's netlist update brought the change into each layout,
with every other cell locked:

=================================== ============== ==============
Netlist update                      release 1.2    release 2.1
=================================== ============== ==============
cells of the layout changed         110,000        112,862
register inputs with another signal 4              3
cells removed / added               4 / 16         3 / 13
nets with other pins                48             36
nets that the solver proved equal   3,206          4,616
=================================== ============== ==============

No register came or went, no released cell was resized or moved, and the
detailed router left no marker. The stage's figures with its own
extraction, after its last routing:

==================== ============ ============ ============ ============
Mode and corner      1.1 (run 35) 1.2          2.0 (run 51) 2.1
                     setup / hold setup / hold setup / hold setup / hold
                     (ps)         (ps)         (ps)         (ps)
==================== ============ ============ ============ ============
full, slow           +5.7 / 35.6  +5.7 / 35.6  +7.5 / 29.7  +7.5 / 29.7
full, fast           201.6 / 9.8  201.6 / 9.8  149.6 / 11.2 149.6 / 11.2
lite, slow           +8.0 / 35.6  +8.0 / 35.6  +21.9 / 29.7 +22.4 / 29.7
shift, slow          231.2 / 35.6 231.2 / 35.6 132.3 / 29.7 132.3 / 29.7
==================== ============ ============ ============ ============

``make eco2-frozen`` wrote the frozen check's exceptions, the removed cells
(``signoff/vrx_eco2_frozen.toml`` and ``signoff/vrx1600_eco2_frozen.toml``).

Checks
======

================================== ============= ============= =============
Check                              release 1.1   release 1.2   release 2.1
                                   or 2.0
================================== ============= ============= =============
``reset_min``, read of ``ID``      9 of 16 fail  pass          pass
four-state reset, routed netlist   4 of 9 fail   9 of 9        9 of 9
(nine release orders)              (both)
crossing handshake alone           4 of 30 fail  30 of 30      30 of 30
                                   (1.1's RTL)
proof for mutant 9                 pass          pass          not run
sign-off function checks           n/a           6 of 6        see below
================================== ============= ============= =============

The four release orders that fail on releases 1.1 and 2.0 all have
``rst_fab_n`` ahead of ``rst_core_n`` (by 2, 23 and 150 ns, and the 23.9 ns
power-up order with the MAC and APB resets). The RTL reset simulation passes
all nine orders on every release, since an ``if`` on an unknown request
takes its other branch. On release 1.0's RTL the crossing handshake fails
12 of 30 runs, 8 with the core on side B and 4 with it on side A.

``make eco2-function-check`` on release 1.2's copy passed lock, design,
bench (20 of 20), coverage, mutants (survivors 9, 18, 25 and 27, as in
release 1.1) and faults (9 of 9, the response cleared by reset and the
``B_STOP`` request among them), in 10.6 minutes on 4 threads. The proof for
mutant 9 was run on release 1.2's handshake only; release 2.1 has the same
RTL.
