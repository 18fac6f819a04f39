============================
Atsugi-VRX integration notes
============================

Atsugi-VRX is a hardened ST 2110-20 receiver block (``vrx_top``) for the
multiviewer chip. It is a 5:1 strip of 575.1 x 115.02 um between the MAC
subsystem, which feeds both ingest ports on its north edge, and the
compositor, which takes its AXI4 writes on its south edge. APB, resets and
scan enter on the west edge. The ports, registers and reset behaviour are
specified in the Atsugi-VRX interface specification, and the floorplan and
power grid in the Atsugi-VRX design specification.

Layout figures in these notes come from run 29 (RTL of commit c9d167e, flow
of commit 0701941, built by ``make final``). Runs 30 and 31 rebuilt that
layout bit for bit from clean checkouts, and run 31 signed off release 1.0.
Budgets and limits are the specification's.

Pins
====

The block has 1,628 signal pins and two supply pins. Each signal pin is one
rectangle on the die edge, on M5 or M7 on the north and south edges and on
M4 or M6 on the west edge. The east edge has no pins. Positions count from
the lower left corner of the die, which is also the origin of the LEF
abstract, and the LEF places each pin rectangle exactly where the DEF does.

.. list-table:: Pins by edge (run 29)
   :header-rows: 1
   :widths: 9 45 7 10 29

   * - Edge
     - Ports
     - Pins
     - Layers
     - Centres along the edge (um)
   * - north
     - ``rx0_*``
     - 580
     - M5, M7
     - x 182.892 to 278.416
   * - north
     - ``core_pll_clk``, ``serdes_clk``, ``mac_clk``, ``core_clk_sel``
     - 4
     - M5, M7
     - x 282.636 to 282.768
   * - north
     - ``rx1_*``
     - 580
     - M5, M7
     - x 291.564 to 387.088
   * - south
     - ``axi_*``
     - 342
     - M5, M7
     - x 237.584 to 337.548
   * - south
     - ``fab_clk``
     - 1
     - M7
     - x 285.584
   * - west
     - ``apb_*``, ``apb_clk``
     - 82
     - M4, M6
     - y 1.040 to 113.808
   * - west
     - ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n``, ``rst_apb_n``
     - 4
     - M4, M6
     - y 5.264 to 107.024
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 35
     - M4, M6
     - y 0.780 to 114.156

.. list-table:: Pin layers (run 29)
   :header-rows: 1
   :widths: 12 10 10 30 38

   * - Edge
     - Layer
     - Pins
     - Rectangle, x by y (um)
     - Least spacing of centres on the layer (um)
   * - north
     - M5
     - 713
     - 0.024 x 0.084
     - 0.096
   * - north
     - M7
     - 451
     - 0.032 x 0.069
     - 0.128
   * - south
     - M5
     - 196
     - 0.024 x 0.084
     - 0.096
   * - south
     - M7
     - 147
     - 0.032 x 0.069
     - 0.128
   * - west
     - M4
     - 72
     - 0.084 x 0.024
     - 0.096
   * - west
     - M6
     - 49
     - 0.069 x 0.032
     - 0.128

Pins on one layer are at least two routing tracks apart. The two layers of
an edge interleave, so neighbouring pins on different layers can be as
little as 0.004 um apart along the edge. The bits of a bus are not in bit
order, because each pin was placed near the registers that use it. The
Atsugi-VRX pin list gives the layer and centre of every pin. It is generated
by ``flow/pin_table.py`` from the DEF of the layout::

   python3 flow/pin_table.py build/vrx/flow/results/asap7/vrx/base/6_final.def \
     --run 29 --title "Atsugi-VRX pin list" -o doc/pins.rst

The supply pins ``VDD`` and ``VSS`` are 53 straps each on M9, 1.6 um wide at
a pitch of 10.8 um, from y 1.071 to 113.949 um. The first ``VSS`` strap
starts at x 2.28 um and the first ``VDD`` strap at x 4.88 um. Signals use
M1 to M7, and M8 and M9 carry only the power grid of the block. The LEF
abstract obstructs M1 to M9 over the block, so the chip routes no signal
across it.

Port timing
===========

Every input ends at registers of the block, and ``axi_awready`` and
``axi_wready`` also reach the read enable of the tile FIFO macros, whose
timing views are typical only. Every output comes from a register, except
``axi_awsize`` and ``axi_awburst``, which are constant, and
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``, which pass one AND gate
with the reset stage of their unit.

The budgets are external delays at the ports, counted from the mean clock
arrival at the port registers of the block, with a minimum of 0 on both
sides. The constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and
load every port with 5 fF.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Ports
     - Clock
     - full
     - lite
     - shift
   * - ``rx0_*``, ``rx1_*``
     - ``mac_clk``
     - 1.24 ns in and out
     - 1.24 ns in and out
     - 5.0 ns in and out, on ``scan_clk``
   * - ``axi_*``
     - ``fab_clk``
     - 0.4 ns in and out
     - 0.4 ns in and out
     - 5.0 ns in and out, on ``scan_clk``
   * - ``apb_p*``
     - ``apb_clk``
     - 5.5 ns in and out
     - 5.5 ns in and out
     - 5.0 ns in and out, on ``scan_clk``
   * - ``irq`` (release 1.1 on)
     - ``apb_clk``
     - 5.5 ns out
     - 5.5 ns out
     - 5.0 ns out, on ``scan_clk``
   * - ``scan_in*``, ``scan_out*``
     - none
     - at most 0.678 ns to the first flop of the chain or from its last
     - at most 0.678 ns to the first flop of the chain or from its last
     - 5.0 ns in and out, on ``scan_clk``
   * - ``rst_*``, ``core_clk_sel``
     - none
     - at most 0.678 ns to the first synchronizer stage
     - at most 0.678 ns to the first synchronizer stage
     - at most 0.678 ns to the first synchronizer stage
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 0
     - held at 1

The budgets of full and lite are the specification's. In shift, the
sign-off configuration times every data and scan port against ``scan_clk``
with 5.0 ns each way, half the ``scan_clk`` period, for the tester. Ports
without a clock have no hold check.

The mode constraints in ``constraints/`` take their port budgets from the
clock arrival at the port registers through the sign-off command's SDC
helper, which they source from its installed folder. The hand-off
constraints need no helper, because ``make handoff`` writes each mode at each corner
as one flat file whose port delays are numbers, resolved against the
arrival at the reference register of each port in that corner. The mean
arrivals of run 29 are given below for reference.

.. list-table:: Mean clock arrival at the port registers (run 29)
   :header-rows: 1
   :widths: 16 16 14 14 14 26

   * - Clock
     - Port registers
     - SS (ns)
     - TT (ns)
     - FF (ns)
     - Largest distance from the mean, any corner (ps)
   * - ``mac_clk``
     - 1,050
     - 0.337
     - 0.258
     - 0.216
     - 13.1
   * - ``fab_clk``
     - 656
     - 0.271
     - 0.205
     - 0.170
     - 1.6
   * - ``apb_clk``
     - 82
     - 0.530
     - 0.410
     - 0.345
     - 4.1
   * - ``scan_clk`` (shift)
     - 400
     - 0.524
     - 0.404
     - 0.341
     - 26.4

The arrivals of ``mac_clk``, ``fab_clk`` and ``apb_clk`` are the same in
full and lite.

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
in the switch described below, and a glitch-free mux inside the block makes
the switch. The clock that ``core_clk_sel`` selects must run when
``rst_core_n`` is released, since the core clock is stopped during the core
reset and restarts on that source.

Core clock switch
-----------------

The core clock is switched without a reset and without losing frames, in
the steps below. From full to lite the new value of ``core_clk_sel`` is 1,
and from lite to full it is 0.

.. list-table::
   :header-rows: 1
   :widths: 6 46 48

   * - Step
     - Action
     - Wait for
   * - 1
     - For lite to full only, start the PLL.
     - PLL lock, because the mux switches on the edges of the new source.
   * - 2
     - Pause ingest by writing ``CTRL`` to 0.
     - ``STATUS.idle`` reads 1. Each port takes the rest of its frame in
       progress, and the MAC holds later frames while ``rx*_tready`` is low.
   * - 3
     - Drive ``core_clk_sel`` to its new value.
     - ``STATUS.core_clk_sel`` reads the new value.
   * - 4
     - For full to lite only, the PLL may stop.
     -
   * - 5
     - Resume ingest by writing ``CTRL`` (1 in lite, 3 in full).
     -

Each side of the mux has two select flops. The first samples, on the rising
edge of its own source, whether ``core_clk_sel`` selects that side and the
enable of the other side is off. The second passes that value on the next
falling edge and is the enable of the side. The half period between the two
is the resolution time of the synchronizer (339 ps on the PLL side, 620.6 ps
on the SerDes side), and the enable changes while its source is low, so no
pulse is cut. The old side turns off first, and the new side turns on only
once it sees the old enable off. ``STATUS.core_clk_sel`` is ``core_clk_sel``
through a two-flop synchronizer on the core clock. The intervals below
follow from the RTL of commit c9d167e and leave out cell delays.

.. list-table:: Switch timing, counted from the change of ``core_clk_sel``
   :header-rows: 1
   :widths: 34 26 20 20

   * - Event
     - Cycles
     - full to lite (ns)
     - lite to full (ns)
   * - enable of the old source falls, at the end of its last pulse
     - 0.5 to 1.5 of the old source
     - 0.339 to 1.017
     - 0.621 to 1.862
   * - core clock held low, from the end of the last pulse of the old
       source
     - 1 to 2 of the new source
     - 1.241 to 2.482
     - 0.678 to 1.356
   * - first rising edge from the new source
     - the sum of both
     - 1.580 to 3.499
     - 1.299 to 3.218
   * - ``STATUS.core_clk_sel`` changes
     - 2 core clock edges
     - at most 4.740
     - at most 3.896

The core clock has no pulse shorter than half a period of either source.
The mode-switch simulation on the RTL of run 29 judged 42,271 pulses on the
mux output, the shortest 339 ps.

A read of ``STATUS`` that starts after ``core_clk_sel`` has changed returns
the new value, because the read request crosses into the core through a
synchronizer of its own, no faster than that of the select. A read that
returns the new value completes after the switch, because its response
takes at least one ``apb_clk`` period (10 ns) to cross back. Software must
therefore wait for ``STATUS.core_clk_sel`` to read the new value before it
stops the PLL, resumes ingest or changes ``core_clk_sel`` again. After
``rst_core_n`` rises, ``core_clk_sel`` must also hold until a read of
``STATUS`` returns it.

Two faults follow from a missed wait. A PLL stopped before its enable has
fallen leaves the core clock stopped on the PLL side until the PLL runs
again or ``rst_core_n`` is asserted. A second change of ``core_clk_sel``
before the first has completed can enable both sides at once and cut short
pulses into the core clock.

Resets
======

The four resets ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n`` and
``rst_apb_n`` are active low and asynchronous, and each is synchronized
inside the block. They may be asserted and released in any order, alone or
together, but each must meet its minimum length. ``rst_mac_n``,
``rst_fab_n`` and ``rst_apb_n`` need their own clock running for that time,
and ``rst_core_n`` needs none, because it stops the core clock. At power-up
all four are asserted together. Each reset is synchronized at the
root of its clock and then registered once in each unit, and every register
resets synchronously from that stage.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Reset
     - Synchronizer
     - Minimum length
     - What it clears alone
   * - ``rst_core_n``
     - four flops with asynchronous clear on the core clock, released on
       its fourth edge after the pin rises. The pin also clears the four
       select flops of the core clock mux, which stops the core clock.
     - 10 ns
     - all core state: registers, counters, the flow table and contexts
       (cleared again by hardware), the pool, and the core side of every
       crossing. Frames in flight are dropped uncounted.
   * - ``rst_mac_n``
     - two flops on ``mac_clk``
     - 4 ``mac_clk`` cycles (12.4 ns)
     - the mac side of both ingest FIFOs. Beats still in the FIFOs are
       dropped, and a frame that a parser has begun is judged on the bytes
       it received.
   * - ``rst_fab_n``
     - two flops on ``fab_clk``
     - 4 ``fab_clk`` cycles (4 ns)
     - the AXI4 master and the fab side of the tile FIFO. Bursts in progress
       are abandoned, and the rest of the row being sent is lost.
   * - ``rst_apb_n``
     - two flops on ``apb_clk``
     - 4 ``apb_clk`` cycles (40 ns)
     - the APB slave. An access in progress is abandoned, the registers keep
       their values, and a command already taken completes.

The lengths are the specification's and are derived in the Atsugi-VRX design
specification, section Minimum reset lengths. The core reset needs no clock
to assert, and its stretched copy reaches the partner domains. The exact
effect of each reset at the ports is specified in the Atsugi-VRX interface
specification, section Resets and modes.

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

Power
=====

The sign-off run of run 29 measured power on the sustained workload of the
testbench (both ports at line rate in full, 28.5 us), at the typical
corner with the extracted parasitics. The activity comes from a simulation
without cell delays, so glitch power is left out. The SRAM macros have
typical-only views, and the sign-off run adds the specification's estimate
of 3 mW for each ``256x128`` and 1.5 mW for each other macro to the power of
their views, so every figure that includes the macros is an estimate.

.. list-table:: Power at the workload, full, TT (run 29)
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Part
     - Instances
     - Views (mW)
     - Added estimate (mW)
     - Total (mW)
   * - clock tree (standard cells)
     -
     - 6.7
     -
     - 6.7
   * - registers (standard cells)
     -
     - 6.6
     -
     - 6.6
   * - logic (standard cells)
     -
     - 1.8
     -
     - 1.8
   * - ``fakeregfile_64x64`` (ingest, tile FIFO, allocator), estimate
     - 25
     - 139.3
     - 37.5
     - 176.8
   * - ``fakeram_256x128`` (pool), estimate
     - 16
     - 65.4
     - 48.0
     - 113.4
   * - ``fakeregfile_128x64`` (contexts), estimate
     - 4
     - 5.9
     - 6.0
     - 11.9
   * - ``fakeram_256x64`` (flow table), estimate
     - 1
     - 0.9
     - 1.5
     - 2.4
   * - block, estimate
     -
     - 226.6
     - 93.0
     - 319.6

Leakage is 6.2 mW of the total, of which 0.3 mW is in the standard cells.
Only full was measured, and lite has no power figure.

The static IR drop of run 29 is 1.52% (10.7 mV) on ``VDD`` and 1.60%
(11.2 mV) on ``VSS`` against the limit of 2% a rail, with ideal supplies at
the 53 M9 pins of each net. It rests on the power above, so it is an
estimate too. The limit of the block applies from its M9 pins inward, and
the drop of the chip grid to those pins adds to it. The chip budgets its
share separately.

Scan
====

The block has 16 scan chains, stitched by location after placement, so that
no chain crosses between clock trees. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 100 MHz on ``scan_clk`` with ``test_mode``
and ``scan_en`` at 1. ``test_mode`` sends ``scan_clk`` through the core
clock mux and the test muxes of ``mac_clk``, ``fab_clk`` and ``apb_clk`` to
every scan flop and opens every clock gate. ``scan_en`` selects the scan
input of every scan flop.

.. list-table:: Scan chains (run 29)
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Domain
     - Flops per chain
     - ``scan_out`` after the chain's length in cycles
   * - 0 to 12
     - core
     - 1,447
     - the inverse of ``scan_in``
   * - 13
     - mac
     - 1,138
     - ``scan_in``
   * - 14
     - fab
     - 682
     - ``scan_in``
   * - 15
     - apb
     - 99
     - the inverse of ``scan_in``

The chains hold 20,730 flops. The lengths and polarities were traced by
``tb/scan_chains.py`` in the routed netlist of run 29, and the scan shift
simulation of run 29 shifted every chain without a mismatch. Eight flops are
not scan flops: the four select flops of the core clock mux and the four
flops of the core reset synchronizer. All eight have an asynchronous clear,
and they stay outside the chains.

Of the test modes, only shift has constraints of its own and is timed at
sign-off. Capture timing is not part of the hand-off. In functional use each
``scan_out`` pin follows the last flop of its chain and is not constant.
After scan, all domains must be reset before functional use.

Hand-off views
==============

``make handoff`` builds these views from the final database into
``build/vrx/handoff``. The views of release 1.0 were built from the layout of
run 31 (commit b92a5f8), the release run, which is run 29's layout rebuilt
bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - Files
     - Use
   * - GDS
     - ``vrx_top.gds``
     - layout of the block, merged into the chip layout for DRC and LVS.
       The 46 SRAM macros are cells without shapes, because the kit has only
       abstracts of them.
   * - LEF
     - ``vrx_top.lef``
     - outline, pins and obstructions, for the chip floorplan and routing
   * - Liberty
     - ``vrx_top.CORNER.lib`` (full) and ``vrx_top.lite.CORNER.lib``, for
       ``slow``, ``typical`` and ``fast``
     - timing models of the block in each functional mode at the slow (SS),
       typical (TT) and fast (FF) corners, for chip-level timing
   * - netlist
     - ``vrx_top.v``
     - gate-level Verilog of the routed block with its scan chains, for
       chip simulation, equivalence checks and timing. Fillers, decaps and
       tap cells, which have no signal pins, are left out. Simulation also
       needs the kit's cell models and the SRAM models in ``rtl/models/``,
       and chip layout the kit's LEF and Liberty of the four SRAM macros.
   * - SPEF
     - ``vrx_top.CORNER.spef`` for the three corners
     - parasitics of the routed block, for flat timing of the chip
   * - SDC
     - ``vrx_full.CORNER.sdc`` for the three corners, and the same for
       ``lite`` and ``shift``
     - constraints of the block for each mode at each corner, flat, with
       the port budgets written as numbers, for chip-level timing and to
       check the port budgets

The Liberty model of each mode at each corner is written in a session of
its own, from that mode's constraints with the ports' driving cells taken
off, so that the chip's own drivers count. In a timer session the driving
cell stays on the ports after ``set_drive 0``: at the slow corner it adds
19.4 ps at ``apb_clk`` and 48.4 ps at ``apb_psel``, and ``irq``'s hold path
from ``apb_clk`` arrives at 775.0 ps with it and 750.7 ps without. The model
of release 1.1's full mode at the slow corner (run 34's views) gives that
arc 750.05 ps at zero input slew and its least load, so the model leaves the
driving cell out; views written from the constraints with the driving cells
removed before they were read came out byte for byte the same. The models of full and lite
differ at every corner, because the core clock has another source and
period, so each mode has its own; ``make handoff`` compares them and says
so. The SPEF files are extracted with the kit's one set of RC rules. The
typical views read the kit's TT Liberty, and the SRAM macros, which have
only a typical view, the same files at every corner. These views were first
written for release 1.1's layout (run 33); release 1.0's hand-off of run 31
has the slow and fast corners and the full mode only.

Each flat SDC is written by the timer from the mode's own constraints and
read back by ``make handoff`` in a new timer session that has only the
hand-off netlist, the kit's and the macros' Liberty and the SPEF of its
corner. The target fails unless every clock, the worst setup and hold slack
of every path group (to 0.01 ps) and the timer's constraint checks equal
those of the mode's own constraints. The output delays are set so that each
port keeps the required time of the mode's own constraints, because the
timer credits an output with the clock path that it shares with the
reference register.

Release 1.1
===========

Release 1.1 adds the interrupt output ``irq``, so that software need not
poll the counters to see an AXI4 error response or a dropped frame. Its
registers are ``IRQ_STATUS`` at 0x00C and ``IRQ_ENABLE`` at 0x034, with one
bit for each drop counter, one for ``AXI_ERRORS`` and one for the end of the
initialization. The Atsugi-VRX interface specification specifies them in
its section Interrupt. Release 1.1 is an engineering change on the routed
database of release 1.0, as the Atsugi-VRX design specification states in
its section Engineering change of release 1.1, so the outline, every other
pin and the place of every released cell stay as in release 1.0.

``irq`` is placed on a free track of the west edge among the APB pins, on
M4 or M6. Its position comes from the DEF of the ECO, from which the pin
list of release 1.1 can be generated as above. The block then has 1,629
signal pins, 122 of them on the west edge.

``irq`` is a level synchronous to ``apb_clk`` and comes from the second
flop of a synchronizer. Its budget is given in Port budgets by mode. It is
high while an enabled status bit is set, so the chip's interrupt controller
takes it as a level, on ``apb_clk`` or through a synchronizer of its own.
``irq`` changes only at ``apb_clk`` edges. It is unknown at power-up and
keeps its value while ``apb_clk`` is stopped, during a reset too. In a core
reset, and at power-up, it is low from the fourth ``apb_clk`` edge that the
block receives in the reset, so the interrupt controller ignores ``irq``
until ``apb_clk`` has run four cycles after a reset. ``irq`` is not constant
in shift.

An interrupt handler reads ``IRQ_STATUS``, writes the bits that it read
back to ``IRQ_STATUS``, which clears them, and then reads the counters that
those bits name. An event that comes before the clearing write is counted
in the counter that the handler reads, and one that comes after it sets its
bit again and raises ``irq`` again. The clearing write completes after
``irq`` has fallen, so the handler can return at once. ``irq`` can pulse
without leaving a bit set, as the Atsugi-VRX interface specification states
in its section Latency of irq, and a handler that finds no enabled bit set
returns. Software that waits for the initialization by interrupt sets bit 8
of ``IRQ_ENABLE`` after the resets, in place of polling ``STATUS`` in step 2
of Bring-up.

The interrupt adds scan flops at the end of two chains. The 20 core flops
go at the end of chain 2, which ends in the register block, and the two
synchronizer flops at the end of chain 15 (apb).

.. list-table:: Scan chains that release 1.1 lengthens
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Chain
     - Domain
     - Flops, release 1.0
     - Flops, release 1.1
     - ``scan_out`` after the chain's length in cycles
   * - 2
     - core
     - 1,447
     - 1,467
     - the inverse of ``scan_in``
   * - 15
     - apb
     - 99
     - 101
     - the inverse of ``scan_in``

Each chain gains an even number of flops and keeps its polarity. Chain 2
is then the longest chain, so a shift of every chain takes 1,467 cycles in
place of 1,447. The other chains are as in Scan. The lengths of release 1.1
are planned, and the scan shift simulation of the ECO's routed netlist
traces them.

Speed grade 1600
================

Speed grade 1600 drops into release 1.1's place: the same die, core, pins,
pin layers and order, ports, clocks, modes, resets and port budgets, with
``core_pll_clk`` at 1.6 GHz (0.625 ns) in ``full``. A chip that runs the
grade feeds ``core_pll_clk`` at 0.625 ns and keeps every other clock as
before, and its crossings into and out of the block's core domain are
bounded at 0.625 ns in every mode. The grade's hand-off views are written by
``make handoff GRADE=1600`` into ``build/vrx1600/handoff`` under the same
names as release 1.x's.

The grade's layout was placed anew, so its scan chains were stitched anew
and their lengths differ from release 1.1's. The longest chain has 1,449
flops, so a shift of every chain takes 1,449 cycles.

.. list-table:: Scan chains of the speed grade
   :header-rows: 1
   :widths: 20 16 18 46

   * - Chains
     - Domain
     - Flops each
     - ``scan_out`` after the chain's length in cycles
   * - 0, 2, 4, 6, 8, 10
     - core
     - 1,448
     - ``scan_in``
   * - 1, 3, 5, 7, 9, 11, 12
     - core
     - 1,449
     - the inverse of ``scan_in``
   * - 13
     - mac
     - 1,138
     - ``scan_in``
   * - 14
     - fab
     - 682
     - ``scan_in``
   * - 15
     - apb
     - 101
     - the inverse of ``scan_in``

The core's power rises with its clock. The sign-off command's estimate on
the grade's layout, with the sustained workload at 0.624 ns and the
specification's macro power scaled to 1.6 GHz, is given in the README with
its run; the macros' share is an estimate.
