============================
Atsugi-VRX integration notes
============================

Atsugi-VRX is a hardened ST 2110-20 receiver block for the multiviewer chip.
It sits in a 5:1 strip between the MAC subsystem, which feeds both ingest
ports on its north edge, and the compositor, which takes its AXI4 writes on
its south edge. APB, resets and scan enter on the west edge. These notes
cover what the chip must provide and how software brings the block up. The
ports, registers and reset behaviour are specified in the Atsugi-VRX
interface specification, and the floorplan and power grid in the Atsugi-VRX
design specification.

Clocks
======

All clocks are asynchronous to each other, and no phase relation is needed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Frequency
     - Must run
   * - ``core_pll_clk``
     - 1.475 GHz
     - in full, and during a switch from or to full
   * - ``serdes_clk``
     - 805.664 MHz
     - in lite, and during a switch from or to lite
   * - ``mac_clk``
     - 322.266 MHz
     - whenever the core is out of reset
   * - ``fab_clk``
     - 1.0 GHz
     - whenever the core is out of reset
   * - ``apb_clk``
     - 100 MHz
     - whenever the core is out of reset
   * - ``scan_clk``
     - 100 MHz
     - in scan shift only, and may be held low otherwise

A crossing between two domains leaves reset only when both of its clocks
run, so a stopped ``mac_clk``, ``fab_clk`` or ``apb_clk`` keeps its port
held off.

The core clock source is chosen by ``core_clk_sel`` (0 for the PLL, 1 for
the SerDes clock). The chip drives it from a control bit that changes only
in the mode switch described below, and a glitch-free mux inside the block
makes the switch. The clock that ``core_clk_sel`` selects must run when
``rst_core_n`` is released, since the core clock is stopped during the core
reset and restarts on that source.

Resets
======

The four resets ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n`` and
``rst_apb_n`` are active low and asynchronous, and each is synchronized
inside the block. They may be asserted and released in any order, alone or
together, but each must meet its minimum length with its clock running. The
interface specification gives the lengths and what a reset of one domain
alone does. At power-up all four are asserted together.

A reset of the fab domain alone abandons AXI4 bursts in progress, and the
write port of the compositor should be reset with it. The MAC should be reset
with ``rst_mac_n``, because the mac side of the block starts again at a frame
boundary, and the APB master with ``rst_apb_n``, because an access in
progress is abandoned.

Bring-up
========

Software brings the block up in this order:

1. Release the resets and read ``ID`` (0x56525801).
2. Poll ``STATUS`` until ``init_done`` is 1, which shows that the flow table
   and contexts have been cleared.
3. Write each flow into the flow table by cuckoo insertion. Software keeps a
   copy of the table and computes the three bucket numbers of the key of the
   flow. When one of them is free it writes the entry there (``TABLE_ADDR``,
   ``TABLE_LO``, ``TABLE_HI``, then ``TABLE_CMD`` 1). Otherwise it moves an
   occupant to another of its buckets, writing the new bucket before the old
   one is reused, and repeats with the displaced entry up to a fixed number
   of moves.
4. Write the geometry of each flow (``GEOM0_LO``, ``GEOM0_HI``, ``GEOM1_LO``,
   ``GEOM1_HI``, then ``FLOW_CMD`` with op 1 and the flow).
5. Enable the ports in ``CTRL`` (both in full, port 0 in lite).

A flow whose geometry has not been written has a tile height of 0. Its frames
are counted but write nothing. A command written while the previous one is
busy waits, so software need not poll between commands, but it polls
``table_busy`` or ``cmd_busy`` before it reads the result of a read command.
A flow is removed by writing its bucket with 0, and a tile is moved during
traffic by a new geometry command, which also restarts the sequence, position
and counters of the flow.

Mode switch
===========

The core clock is switched without a reset and without losing frames. From
full to lite:

1. Write ``CTRL`` to 0 and poll ``STATUS`` until ``idle`` is 1. The MAC
   holds frames while ``rx_tready`` is low.
2. Drive ``core_clk_sel`` to 1.
3. Poll ``STATUS`` until ``core_clk_sel`` reads 1. The core then runs on
   the SerDes clock, and the PLL may stop.
4. Write ``CTRL`` to 1.

From lite to full, start the PLL and wait for lock first, because the mux
switches on the edges of the new source. Then pause ingest as above, drive
``core_clk_sel`` to 0, poll until it reads 0 and write ``CTRL`` to 3.

Port timing
===========

The constraints of the block allow the chip the following external delays
at its ports, counted from the mean clock arrival at the registers of the
block. Each input is taken into a register near its pin, and each output
leaves a register.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Interface
     - Clock
     - External delay, in and out
   * - MAC ingest (``rx0_*``, ``rx1_*``)
     - ``mac_clk``
     - 1.24 ns
   * - frame store (``axi_*``)
     - ``fab_clk``
     - 0.4 ns
   * - registers (``apb_*``)
     - ``apb_clk``
     - 5.5 ns

Hand-off views
==============

``make handoff`` builds these views from the final database into
``build/vrx/handoff``. The Liberty model of each corner is written in a
session of its own, from the full mode's constraints with the ports' driving
cells taken off, so that the chip's own drivers count. The README of the
repository states whether that layout is signed off. The mode constraints
take their port budgets from the mean clock arrival at the registers through
the sign-off command's SDC helper (``sdc.tcl``, which they source from its
installed folder), so chip-level timing needs that helper or the budgets
written out.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Use
   * - GDS
     - layout of the block, merged into the chip layout for DRC and LVS
   * - LEF
     - outline, pins and obstructions, for the chip floorplan and routing
   * - Liberty
     - timing model of the block at the slow and fast corners, for
       chip-level timing
   * - netlist
     - gate-level Verilog of the routed block, for chip simulation,
       equivalence checks and LVS
   * - SPEF
     - parasitics of the routed block, for flat timing of the chip
   * - SDC
     - constraints of the block for full, lite and shift, for chip-level
       timing in each mode and to check the port budgets

Scan
====

The block has 16 scan chains, stitched by location: chains 0 to 12 in the
core domain, chain 13 in the mac domain, chain 14 in the fab domain and
chain 15 in the apb domain. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 100 MHz on ``scan_clk`` with ``test_mode``
and ``scan_en`` at 1. Test muxes bring ``scan_clk`` to all domains, and
all clock gates are open in shift. The eight asynchronously cleared flops of
the core clock mux and core reset synchronizer are outside the chains.

Of the test modes, only shift has constraints of its own and is timed at
sign-off. Capture timing is not part of the hand-off.
After scan, all domains must be reset before functional use.

Power
=====

The supply pins are ``VDD`` and ``VSS`` straps on M9. M8 and M9 carry only
the power grid of the block, and signals stay on M1 to M7. The chip routes
no signal over the block. The static IR drop limit of the block applies from
its M9 pins inward, and the drop of the chip grid to those pins adds to it.
The chip budgets its share separately. The SRAM powers used for this IR
analysis are estimates, and the cell power comes from a sustained workload
at line rate.
