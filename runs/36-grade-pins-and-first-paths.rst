=====================================================
Runs 36 and 37: the speed grade's first layouts
=====================================================

Runs 36 and 37 took release 1.1's function, synthesized at 0.625 ns, onto
the released floorplan with the released flow settings (``make GRADE=1600``
on commits ef4a314 and 25983aa, 8 threads). Synthesis gave 68,006 cells
(area 39,385.5 um2 with the macros) and estimated the clock missed by 48 ps;
release 1.1's synthesis at 0.678 ns had 67,132 cells and an estimate of
59 ps.

Run 36: pins placed afresh
==========================

Run 36 placed the pins with the released pin script, which has no region
for ``irq`` and places every other pin from the new netlist's connectivity.
The grade must take release 1.1's place on the chip, so the pins of the
grade now come from release 1.1's final DEF, each on its layer with its
shape and place, and are locked (``flow/pins_released.tcl``, finding H1).
Run 37 and every later run placed 1,629 signal pins that way, and the
sign-off frozen check of run 39's layout passed on the outline, the pins and
their order.

Run 37: where 0.625 ns fails
============================

With ideal clocks the placement met setup after repair (1,264 endpoints had
missed by up to 189.1 ps before it). After the tree and its repair, setup
missed by 38.8 ps at 75 endpoints, at global route by 61.5 ps at 109, and
after detailed routing and the change stage by 83.6 ps in ``full``
(19.8 ps in ``lite``), with hold met in every mode. The routed misses in
``full`` at SS, by the flow's extraction, fell into these groups:

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Group (start to end)
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_writer1``, verdict count to its clock gate enable
     - 52
     - -83.6
     - the gate's clock comes 130 ps before its registers' and the enable net runs to every copy of the gate
   * - ``u_writer0``, segment read pointer to job registers
     - 51
     - -70.5
     - 8:1 selection and arithmetic, then a 150 um wire of six inverters
   * - ``u_pool``, bus registers to bank registers (crossbar)
     - 186
     - -52.5
     - 290 um strip crossing with x3 and x4 repeaters at 100 to 140 ps of slew
   * - ``u_context`` to the ``u_writer0`` gate enable
     - 1
     - -47.5
     - clock gate enable, as above
   * - ``u_lookup`` gate enable
     - 1
     - -26.4
     - clock gate enable
   * - ``u_writer1`` to ``u_regs``
     - 1
     - -23.4
     - long wire into the read data
   * - scan chain 8 to ``scan_out[8]``
     - 2
     - -19.8
     - the bound of 0.625 ns across the strip
   * - ``u_ingest0`` gate enable
     - 1
     - -17.1
     - clock gate enable
   * - ``u_parser0`` to ``u_lanes``
     - 7
     - -12.1
     - slice data across the strip

The crossbar path shows the cause of its group::

   u_pool.bus1_data[249]/QN           47.9   424.3
   load_slew31100/Y  (BUFx3)          37.7   462.0
   rebuffer23926/Y   (INVx5)          64.9   527.0
   rebuffer23925/Y   (INVx4)          99.9   626.8
   rebuffer23928/Y   (INVx4)          79.6   706.4
   rebuffer23927/Y   (INVx3)          78.8   785.2
   rebuffer37292/Y   (BUFx3)         112.3   897.5
   u_pool.g_bank[0].u_bank._0747_/Y   65.0   962.6
   slack                                     -52.5

The bounded crossing of finding G1 (``u_regs.request_address[3]`` to
``u_regs.port_enable[1]``) had 164.6 ps once run 36's tree was built, because
the placer put both registers in the register block. No path of the group of bounded
crossings but the scan output of chain 8 missed.

``core_clk`` reached its last register 373.2 ps after the pin on placement
parasitics once the tree was built, and 408.6 ps once routed (run 37's
final database, flow extraction), over the specification's 380 ps.

What followed: run 38 tried a tighter slew on every net for the repeaters,
and run 39 let repair spend more area on speed and gave the gates more
copies. The frozen check, the equivalence and the gate-level workload were
not run on these two layouts.
