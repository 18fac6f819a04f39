=======================
Atsugi-VRX verification
=======================

The block is verified at its ports by one self-checking testbench,
``tb/vrx_tb.sv`` (top ``vrx_tb``, with the block as ``dut``). A reference
model in Python, ``model/vrx_model.py``, gives the expected outcome of every
run from the Atsugi-VRX interface specification alone, and
``model/gen_cases.py`` writes it with the stimulus into ``tests/cases/``. The
testbench reads these files, drives the ports, and compares what the block
writes and counts against them. It neither reaches inside the block nor uses
the RTL in any other way.

Reference model
===============

The model takes the frames given to each port (bytes and the ``tuser`` flag),
the flow table and the geometry commands, and returns the verdict of each
frame, every counter of the register map, the four context words of each flow
and the frame-store bytes of each accepted row, with the bursts that carry
them. It follows the specification's verdicts, hashes, update rules, clipping,
pixel format and burst split, and has no notion of time.

Some outcomes depend on timing that the specification leaves free. The
generator then models every case and lets the testbench pick the one that
happened.

* A geometry command written while its flow has traffic may fall before any
  of the frames. The generator writes one expected outcome for each split,
  and the testbench finds the split from the frames-accepted count of the
  flow.
* A frame that a reset cuts gets no exact outcome. Frames sent during a reset
  carry no marker bit, so a lost frame moves no later address, and each
  written byte is checked against the bytes that the frames could write.
* ``POOL_STALLS`` is checked to be 0 only where all segments of the run fit in
  the 256 pages less a margin of 16, and to count in the run that exhausts the
  pool. Elsewhere it is a performance figure and is not compared.

``python3 -m unittest`` in ``model/`` runs the model's own tests. They hold
hand-computed hashes, the repack of one pixel group, the burst split at a
4 KiB boundary, after 16 beats and at the top of the address space, and the
examples of the interface specification.

Vectors
=======

``python3 model/gen_cases.py --out tests/cases`` writes five files for each
run. The generator uses fixed seeds, so the files change only with the
generator. Each file starts with a comment line that names the command, and
holds hexadecimal fields separated by spaces that ``$readmemh`` reads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Lines
   * - ``NAME.cmd.hex``
     - commands of the run: code, flags and three arguments
   * - ``NAME.rx0.hex``, ``NAME.rx1.hex``
     - beats of each port: flags (``tlast``, ``tuser``), byte count, which
       gives ``tkeep``, and ``tdata``
   * - ``NAME.mem.hex``
     - expected frame store: set, 32-byte aligned address, byte mask, data
   * - ``NAME.burst.hex``
     - expected bursts: set, preceding burst of the same row, count,
       ``awaddr``, ``awlen``, strobes of the first and last beat

A set groups the expected bytes and bursts of one phase of a run, or of one
outcome where several are possible. The commands name the sets that writes
may fall in at each point, and which sets must be complete.

Testbench
=========

Clocks run at the specification's periods, with ``core_pll_clk`` at the
period given by ``+period_ns``. ``serdes_clk`` and ``scan_clk`` run in every
run, with ``test_mode`` and ``scan_en`` at 0. The PLL clock is stopped and
restarted only after whole half periods, so the testbench makes no short
pulse of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Model in the testbench
   * - ``rx0``, ``rx1``
     - A MAC for each port. It sends frames back to back, at line rate or
       with random gaps, and holds each beat until ``tready``. At line rate a
       frame of *L* bytes takes ``(L + 20) * 8 / 100`` ns of the port. The MAC
       is reset with ``rst_mac_n`` and abandons a frame in progress.
   * - ``axi_*``
     - A write slave with a byte memory. ``awready`` and ``wready`` are
       random where a run asks for back-pressure, ``wready`` does not wait for
       the address, and responses come after a random delay with a random
       share of ``bresp`` 1 to 3. The slave is reset with ``rst_fab_n``.
   * - ``apb_*``
     - An APB master that issues one access at a time and is reset with
       ``rst_apb_n``.

Checks
------

Every check runs in every run, and a run passes only when none has failed.
The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``, and a failing run
also prints its first failure with the time and the phase.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Interface
     - Checked on every transfer
   * - AXI4 address
     - ``awsize`` 5, ``awburst`` INCR, ``awaddr`` 32-byte aligned, ``awlen``
       at most 15, no burst across a 4 KiB boundary, ``awvalid`` and the
       address held until ``awready``
   * - AXI4 data
     - ``wlast`` on the last beat only, inner beats with all strobes, data
       held until ``wready``, no W handshake before the AW handshake of its
       burst, each burst equal to an expected one in address, length and
       first and last strobes, the bursts of a row in address order, and
       each written byte equal to the model's
   * - AXI4 response
     - ``bready`` 1 whenever the fab domain is out of reset and 0 in a fab
       reset, and ``AXI_ERRORS`` equal to the error responses given
   * - Frame store
     - every byte of a completed phase present with its value, no byte
       written that the model does not expect, each burst seen as often as
       expected
   * - Registers
     - every counter and the context words of the flows against the model,
       the flow table read back, unlisted and write-only addresses read 0,
       read-only registers ignore writes
   * - ``rx*_tready``
     - low in a mac or core reset and in the first cycle after each, no
       frame taken by a disabled port
   * - Core reset
     - a burst issued before it completes, its later beats with ``wstrb`` 0
       and data 0, no new burst during it, an APB access in progress ends
       with ``PSLVERR`` and read data 0, one that starts after the APB side
       has seen the reset waits and ends normally
   * - Other resets
     - no ``awvalid`` or ``wvalid`` in a fab reset or the first cycle after
       it, no APB access completed in an APB reset or the two cycles after it

A check is given a margin of a few cycles only where a reset must first pass
the block's synchronizers. Reset pins never change on a clock edge.

The checks were tried on a behavioural model of the block, which is not part
of the project, with 38 faults planted one at a time, among them a wrong
repack order, a burst across 4 KiB, a dropped ``awvalid``, a W beat ahead of
its address, a lost row, a missing ``PSLVERR``, a burst left unfinished at a
core reset, ``rx*_tready`` high in a core reset, a register written through
its read-only address and ``PREADY`` in the second cycle after an APB reset.
Each fault made the run aimed at it fail, and every row of the table above
failed at least once.

Figures
-------

The workload run prints two figures and fails when either misses the
specification. ``line_rate_pct`` is the share of the frames offered at line
rate that the ports took in time, and it must be 100. A frame counts as lost
when its first beat is taken more than the line time of one maximum frame
(1538 bytes, 123 ns) after its slot, as a MAC with that much buffering would
drop it. The frame is still sent, so that the other checks stay exact, and
the schedule moves on as if it had been dropped.

``header_cycles`` is measured over a saturating burst. Each port sends 20
rounds of 36 frames back to back at the ``mac_clk`` rate, each round the
smallest accepted frames (one pixel group, 67 bytes, two beats) between
64-byte frames that are cut short and give a length drop. Both ports together
then offer a header record every 3.05 core cycles, faster than the header
path takes them. The time from the first write of the third round to that of
the nineteenth is taken on each port and averaged, and divided by the header
records (accepted, error, length and no-flow verdicts) of 16 rounds of both
ports. The lookup takes the ports in turn, so each port's window holds as
many records of the other port as of its own. The write times are taken on
``fab_clk`` edges, which limits the accuracy to about 0.05% over the window
of 3 us, and the figure is printed with two decimals. The run fails when the
window is longer than four core cycles a record by more than two ``fab_clk``
periods. A lookup that moves a record to its result stage only after the
previous result has left gives 8.00.

Latency
-------

The workload, lite, axi_stress and pool_exhaust runs measure each frame's
latency as the interface specification defines it (Frame store, Latency).
At each rx port the testbench collects the bytes of the beats taken and, at
the last beat, applies the error flag and the format and length checks of
the verdict table. Every frame in these runs that passes them has a flow and
lies within its tile, so it must write. The testbench keeps the time of its
last beat and the last pixel group of its last row, repacked into the
frame-store format. On the last beat of each burst the five bytes that end
at its last strobed byte are compared with the oldest waiting frame of each
port, because rows of one port are written in frame order, and a match gives
that frame's latency.

Frames sent at line rate in workload and lite are held to the bound of their
mode. A run fails on a frame over the bound, on a frame still waiting at the
end of the run and on a port where no frame was measured. Frames sent back to
back (the saturating burst of workload, axi_stress and pool_exhaust) are
printed without a bound.

.. list-table:: Frame latency on the RTL (sign-off bench)
   :header-rows: 1
   :widths: 34 14 12 22 18

   * - Run
     - Port
     - Frames
     - Worst (ns)
     - Bound (ns)
   * - workload, line rate
     - rx0, rx1
     - 72, 72
     - 53.5, 51.7
     - 70
   * - workload, saturating burst
     - rx0, rx1
     - 240, 240
     - 279.8, 280.2
     - none
   * - lite, port 0 at line rate
     - rx0
     - 22
     - 73.0
     - 95
   * - axi_stress
     - rx0, rx1
     - 160, 160
     - 1,578.8, 507.0
     - none
   * - pool_exhaust
     - rx0, rx1
     - 10, 10
     - 3,295.9, 3,307.0
     - none

The check was seen to fail on ``tests/cases/latency_slow_writer.patch``,
which lets the read side of the tile FIFO see the write pointer 32
``fab_clk`` cycles late. The workload run failed at 85.5 ns (rx0) and
83.7 ns (rx1), lite failed at 105.0 ns, and the other ten runs passed. The
patch is a fault of the sign-off configuration, so every whole sign-off run
plants it again. A frame whose last write never comes was seen to fail only
on a scratch copy of the testbench with one expected pixel group altered.

Runs
====

Each run is selected by ``+test=NAME``. All runs start from a reset of all
four domains, except ``reset_min``.

.. list-table::
   :header-rows: 1
   :widths: 13 37 34 16

   * - Run
     - Drives
     - Checks
     - Findings
   * - ``workload``
     - both ports at line rate in full with frames of one to three rows, the
       smallest frames and 64-byte frames, then the saturating burst
     - all checks, ``line_rate_pct`` 100, ``header_cycles`` at most 4,
       latency within 70 ns at line rate
     - R3, R10
   * - ``lite``
     - SerDes clock, PLL stopped, port 0 at line rate, a frame waiting on the
       disabled port 1
     - all checks, ``STATUS.core_clk_sel``, no frame taken by port 1,
       latency within 95 ns
     -
   * - ``errors``
     - error flag on the last beat of a 20-beat frame, frames cut at beat 6,
       inside a row and inside the row headers, every format and length
       fault, padding, unknown keys, sequence jumps, a skipped row, a marker
       in mid-picture
     - counters and contexts, every later frame in its own tile
     - R2
   * - ``flows128``
     - 128 flows placed by cuckoo insertion, 72 of them on six first hashes,
       a frame to every flow, six keys that miss although all their buckets
       are taken, an entry moved during traffic
     - every verdict, the table read back, contexts
     - R1
   * - ``geometry``
     - a tile moved while its flow has traffic (the new words are staged
       first and ``FLOW_CMD`` is written 20 ns after the flow's frames
       start), clipping at the tile width and height, rows that wrap at the
       top of the address space
     - each frame wholly in the old or the new layout, context words
     - R4
   * - ``axi_stress``
     - rows across 4 KiB boundaries, heavy random back-pressure, error
       responses, both ports back to back with rows on port 1 whose last
       word starts a page and one-word rows on port 0, so that both writers
       write next-pointer entries in one cycle, now and then a third row
       whose length has bit 9 set
     - burst split, strobes, ``AXI_ERRORS``, every row read from its own
       pages
     -
   * - ``pool_exhaust``
     - frames of two 4,000-byte rows back to back with the frame store held
       off, so that a few jobs hold all 256 pages, then the smallest frames
     - ``POOL_STALLS`` counts, nothing lost
     -
   * - ``reset_traffic``
     - each reset alone in mid-traffic, the mac and core resets in the middle
       of a frame and the fab reset during a burst held by ``wready``, with
       an access in the first cycle after each, a core reset during a burst
       that ``wready`` releases before the reset ends, a core reset during an
       APB access
     - the reset checks, then exact traffic after each reset
     - R7, S2
   * - ``reset_idle``
     - each reset alone with the block idle, frames waiting at the port as
       it ends, an APB access that starts during a long core reset, table
       commands written before ``STATUS.init_done``, a core reset with the
       PLL stopped and ``core_clk_sel`` 1
     - exact traffic after each reset, registers kept or cleared, the access
       waits and ends normally, the early commands applied after the
       initialization
     - R5, R7, S1, S3
   * - ``reset_min``
     - all four resets at their minimum lengths from a random start, together
       and released together, then each at its minimum length in each cycle
       of an APB access, of a frame crossing into the core and of its writes
       crossing into ``fab_clk``
     - the reset checks, recovery after each, exact traffic at the end
     - R7, S1
   * - ``mode_switch``
     - full to lite to full with ingest paused, the PLL stopped and
       restarted, then a core reset in lite with the PLL stopped and table
       commands written before ``STATUS.init_done``
     - no reset, no frame lost, ``STATUS.core_clk_sel`` follows, the early
       commands applied after the initialization
     - R5, S1
   * - ``random``
     - random frames of all kinds on both ports with random gaps,
       back-pressure and error responses, the register map
     - all checks
     - R8

The sweeps of ``reset_min`` across the crossing into ``fab_clk`` start from
the latency of one frame, measured at the start of the sweep. A start state
that is random in the block itself needs the simulator's random
initialization, ``+verilator+rand+reset+2`` with Verilator, in the run's
arguments.

The early table commands of ``reset_idle`` and ``mode_switch`` follow a core
reset at once. The first command writes a bucket, the next access rewrites
``TABLE_ADDR``, and a table read then waits with ``PREADY`` low until the
write has been applied. Read back afterwards, ``TABLE_LO`` and ``TABLE_HI``
hold 0 from the other bucket and then the written entry. The sequence needs
five accesses before ``STATUS.init_done``, which take about 70 ns each in
``reset_idle``, and the table clear alone takes 1,024 core cycles (694 ns in
full, 1.27 us in lite).

In ``axi_stress`` a writer's link to the last page of a segment meets the
other writer's next-pointer write only when both come in the same cycle,
which the ports do not control. A monitor added to a scratch copy of the RTL
counted three such cycles in the run. A change of timing inside the block can
move them, and the run then still passes but no longer makes both writers
wait on each other.

Two behaviours inside the block change nothing at the ports, and no run shows
them. An ingest FIFO whose core side reads a word only every second cycle
still reads 737 M words/s in full and 403 M words/s in lite, more than the
322 M beats/s that one beat each ``mac_clk`` cycle brings. The parser takes
payload beats no faster than that either, because three lanes move 24 bytes
a core cycle and the header path takes one record every four cycles. Only
beats that the parser discards (format drops, Ethernet padding) go at one a
cycle, and they queue only behind a stall, after which the pool and the tile
writer set the pace. The writes then leave the block in the same cycles, and
only the timing of ``rx0_tready`` differs while the port is held back. A pool macro that
stays enabled while its bank is idle repeats the bank's last access, which
writes the same word to the same row again or reads data that the read
select discards.

Surviving mutants
-----------------

The sign-off command's mutant check passes (run 30: 26 of the 30 mutants
over all modules killed, the 20 in control logic all killed). Four survive
every run of the testbench. Three of them are now caught by the project's
own checks, and one is proved equal to the design:

- 9, ``rtl/vrx_xing_reset.v``: side A's request logic decodes the stop state
  where it should decode the run state. In the run state the request then
  follows the release state's branch, which differs only when the
  synchronized acknowledge or the delayed partner reset is high. In the stop
  state two branches are selected at once, and both keep a request that is
  already high. ``make prove-reset-crossing`` proves with SymbiYosys (abc
  pdr) that the outputs of the changed module equal the original's from each
  side's first reset on. Both copies are built from the RTL and start in the
  same unknown state, both clocks are free, and the changed multiplexer takes
  either selected branch in each cycle. Two assumptions are made. Both resets
  are asserted together at power-up, as the integration notes require. Each
  root reset is held for at least three edges of each clock of the crossing,
  which the minimum lengths of the interface specification (Resets and
  modes) give even when a synchronizer misses the first edge. The proof
  holds with the RTL synchronizers and with synchronizers that may take a
  change one edge late. With resets of one edge the outputs differ, and they
  also differ for a mutant that inverts the same bit in the state logic. The
  target fails unless both of these cases fail, and it fails on a time-out,
  an undecided proof or a missing tool. The proof fails without the
  power-up reset, and also when the changed multiplexer may take any value
  where two branches are selected, where Yosys leaves it undefined. The
  target runs in CI.
- 18, ``rtl/vrx_ingest.v``: the ingest FIFO's core side reads a word only
  every second cycle (see above). At line rate every handshake at rx0, rx1
  and the AXI port falls in the same cycle as with the design, so the
  latency bound of the workload and lite runs cannot see it (53.5, 51.7 and
  73.0 ns, as for the design). Under back-to-back traffic ``rx0_tready``
  takes some beats at other times, up to 56 ns either way in axi_stress and
  6 ns in the saturating burst. Every AW and W handshake still falls in the
  same ``fab_clk`` cycle, so latencies measured from the last beat move both
  ways and the mutant is not slower at any port: 279.7 against 279.8 ns
  (rx0, burst), 1,575.7 against 1,578.8 ns (rx0, axi_stress), equal
  elsewhere. These traces of all twelve runs were taken on a scratch copy of
  the testbench. The specification allows a port to take beats later while
  it holds back, so no check at the ports tells the mutant from the design,
  and it stays a survivor.
- 25, ``rtl/vrx_clock_gate.v``: the mutant check names the test enable of
  pool bank 0's clock gate, but its netlist inverts the SE pin of the
  register file's gate (``u_regs.u_bank_gate``), because all gates share
  ``test_mode``. Either gate then stays open in functional use, which no port
  shows. ``make pool-idle`` (Idle pool simulation) fails on both, and both
  stand as faults of the sign-off configuration.
- 27, ``rtl/vrx_ram_256x128.v``: a pool macro stays enabled while its bank
  is idle (see above). ``make pool-idle`` fails on it, and it stands as a
  fault of the sign-off configuration.

The sign-off command's mutant check runs only the testbench, which may not
reach inside the block, so 25 and 27 still count as survivors there.

The testbench does not cover R6, R9, R11, R12 and S4. The design review
assigns them to the scan shift simulation, the skew and insertion script and
the timing reports (see below), and it names the four-state reset simulation
for R5, R8 and S1 besides these runs. The width of the pulses on the core clock mux
output during a mode switch is not visible at the ports and is left to the
mode-switch simulation script.

Scan shift simulation
=====================

``make scan-shift`` simulates shift on the routed netlist, four-state, with
the kit's functional cell models and the project's SRAM models, and no cell
delays. ``tb/scan_chains.py`` first traces the 16 chains in the netlist, from
``scan_in[i]`` through the scan input and output of each scan flop and the
buffers and inverters that repair put on the chain nets, to ``scan_out[i]``.
It writes each chain's length and polarity for the bench and fails on a
chain that breaks, forks, loops or ends on another output, on a scan flop
on no chain or on two, on a count of chains other than 16 and on a netlist
statement that it cannot read.

The bench ``tb/vrx_scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and
shifts on ``scan_clk`` at 10 ns, with the functional clocks running at their
periods and every data input random in each cycle. ``core_clk_sel`` toggles
about one cycle in eight, both core sources stop for 40 cycles and the core
reset is held for 30 cycles during shift, which clears both enables of the
core clock mux (design review R6). It shifts 2 x 1447 + 100 cycles of
random data, then all zeros, all ones and ``0011`` for 1463 cycles each,
and compares every ``scan_out`` bit in every cycle against the input of the
chain's length before, inverted where the chain inverts, as four-state
values, so that an unknown output fails. The last line is ``SCAN PASS`` or
``SCAN FAIL``.

On run 26 it passed with seed 1 in 82 seconds, and again on runs 30 and
31: chains 0 to 12 hold 1,447
flops each, chain 13 (mac) 1,138, chain 14 (fab) 682 and chain 15 (apb) 99,
20,730 in all. It was seen to fail on copies of the routed netlist with one
fault each: the core clock mux's scan clock enable wired to
``core_clk_sel`` (chains 0 to 12 failed, 13 to 15 passed), the same enable
tied low, one scan enable tied low (chain 15 alone failed), a cell without a
model (the simulator stopped) and the scan inputs of two chains swapped (the
tracer stopped). The tracer alone failed on a tied scan input, a truncated
netlist, a cut statement, a renamed scan port, an extra scan flop and an
unknown cell on a chain. The simulation has no delays, so it shows the shift
logic and the chain order. Shift timing is left to the sign-off slack check.

Idle pool simulation
====================

Each pool bank has its own clock gate, and its two macros are enabled only
in the cycle after an access, so an idle bank takes no clock or macro power.
Neither shows at the ports. ``make pool-idle`` runs ``workload``,
``axi_stress``, ``pool_exhaust``, ``random`` and ``reset_traffic`` on the
RTL with ``tb/vrx_pool_monitor.sv`` bound into the pool and into every clock
gate wrapper, so that the testbench itself stays at the ports.

The gate latches the bank's access or the pool reset while the clock is low,
so a gated edge belongs to the cycle that it ends, and the bank enable
register passes the access to both macros one cycle later. Both are core
clock registers, sampled at the falling edge. Edges in reset are allowed
because every gate's enable is ORed with its domain's reset. The test enable
is left out because every run holds ``test_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Expected
   * - gated clock of bank *b*
     - one rising edge at the end of each cycle in which ``launch_valid[b]``
       or the pool reset is 1, none in any other cycle
   * - ``ce_in`` of both macros of bank *b*
     - 1 exactly in the cycle after one in which ``launch_valid[b]`` is 1
       outside reset
   * - every other clock gate
     - a rising edge only where its enable was 1 at the end of the low phase

Judging starts in the first cycle in which the pool reset is 1. A run fails
on an idle or missed edge or enable, an unknown access or reset outside the
first reset cycle, a bank that no access reaches, or a testbench failure,
and prints ``POOL PASS`` otherwise. ``flows128``, ``reset_idle``,
``reset_min`` and ``mode_switch`` leave some banks unused and are not run.
"Idle" means that the pool's own ``launch_valid`` is low, so a fault that
launches extra accesses upstream counts as accesses. Every other gate is
compared with its own enable, which catches an open test enable but not an
enable that is too broad.

.. list-table:: Accesses per bank on the RTL, each matched by gated edges and by the enables of both macros, with none idle
   :header-rows: 1

   * - Bank
     - workload
     - axi_stress
     - pool_exhaust
     - random
     - reset_traffic
   * - 0
     - 2392
     - 2544
     - 784
     - 156
     - 214
   * - 1
     - 320
     - 1040
     - 768
     - 111
     - 138
   * - 2
     - 256
     - 1040
     - 768
     - 76
     - 108
   * - 3
     - 136
     - 1040
     - 768
     - 62
     - 78
   * - 4
     - 80
     - 1040
     - 768
     - 57
     - 44
   * - 5
     - 80
     - 1040
     - 720
     - 49
     - 7
   * - 6
     - 80
     - 1040
     - 720
     - 41
     - 6
   * - 7
     - 48
     - 1040
     - 720
     - 30
     - 6

``make pool-idle-netlist`` runs ``workload`` and ``axi_stress`` on the
routed netlist with the kit's cell models, in four states.
``tb/pool_monitor_bind.py`` finds each bank's gates (the router copies
some), macros and access registers by name. On the netlists of runs 29 and
31 the runs started from random values in two states and gave the counts
above, with two gates on banks 0 to 3, and none of the 53 gates pulsed with
its enable low.

In four states, release 1.0's netlist gives no ``PREADY`` to the workload's
access to 0x020, and ``make xcheck-netlist``, the four-state reset
simulation of the routed netlist with a read of ``ID`` after each reset,
ends with control outputs unknown. The unknown comes from the crossing
reset handshake (``vrx_xing_reset``). At power-up the core clock is stopped,
so ``b_acknowledge`` stays unknown until the core reset has run on it, and
it reaches side A through a synchronizer without a reset. When the MAC or
APB reset ends no later than the core reset, side A takes its last reset
edge with that unknown acknowledge, and ``a_state`` never leaves it. The RTL
simulation hid this because ``if (a_peer_acknowledge)`` takes its else
branch on an unknown. In silicon the flops hold 0 or 1, and both are legal
starts of the handshake, but a chip team's gate-level simulation stops
there, so it stands as an erratum of release 1.0 in ``signoff/pending``. A
trace of the netlist run followed ``apb_pready`` back through the
acknowledge synchronizer, the register bank's clock gate, the lookup's and
parser's gates and the ingest crossing to ``u_ingest1.u_xing_reset.a_state``,
unknown from time 0. Releasing ``rst_core_n`` at least 5 ns before the
other resets avoided it on the netlist in full mode (0 ns failed, 5, 10 and
20 ns passed). Release 1.1 takes the acknowledge only while the partner is
out of reset. ``make xcheck-crossing`` runs the handshake synthesized alone
in four states for each order of release, with side A on ``mac_clk`` and on
``apb_clk``: it fails 5 of 10 cases on release 1.0's RTL and passes all on
release 1.1's. The cell models are not at fault, and the simulations were
not mended. A register left without its reset in a scratch copy of the
mended netlist (``u_regs.port_enable[0]``) fails ``xcheck-netlist``, and
one in ``u_alloc.write_pointer[0]`` fails ``pool-idle-netlist``.

The RTL check failed on ``tests/cases/mutant25_bank_gate_open.patch``,
``mutant25_register_gate_open.patch`` and
``mutant27_macro_enable_idle.patch``, each of which passes the testbench,
and these stand as faults in ``signoff/vrx.toml``. The netlist check failed
on scratch copies of the run 29 netlist with bank 0's gates open and with
bank 3's low macro enable tied to 1.

Checks of the layout
====================

The project's own scripts judge the targets that the sign-off command does
not measure, each on the final layout, and each fails where it cannot run:

- ``make check-targets``: outline, starting utilization (62%), placed
  utilization, macros, pins, layers and the scan chains and enable tree,
- ``make clock-report``: insertion delay (380 ps) and skew (60 ps) of
  ``core_clk`` and ``fab_clk`` from the port, in full and lite, at the slow
  and fast corners; ``flow/clock_limits.py`` judges the report and fails on
  its three written cases (``make clock-limits-cases``),
- ``make slvt-share``: share of SLVT cells (28%),
- ``make xcheck`` and ``make mode-switch``: the four-state reset simulation
  and the mode-switch simulation,
- ``make scan-shift``,
- ``make pool-idle`` and ``make pool-idle-netlist``: the idle pool
  simulation on the RTL and on the routed netlist,
- ``make prove-reset-crossing``: the proof for mutant 9.

Each was seen to fail on a bad input: the SLVT share on a layout with every
cell swapped to SLVT, the four-state reset simulation and the pulse monitor
of the mode-switch simulation on damaged copies of the RTL (a register left
without reset, a mux without its enable interlock), the floorplan, scan and
routed-design checks on the faults of run 16, the clock judge on its three
written cases and the scan shift simulation on the faults above.

The block is hardened as one level with no partition inside it, so no flat
timing across a hierarchy is needed, and the sign-off command times the
whole layout in every mode. The constraints set no slew limit on the clock
paths, so no clock-path slew script is needed. The sign-off command's
electrical check reads the libraries' slew limits at every pin.
``make signoff`` runs the sign-off command and then all of these.

Release 1.1 checks
==================

The interrupt of release 1.1 is checked on the copy of the RTL that the
patches in ``eco/`` change, with the patched testbench, and on the ECO's
layout. The Atsugi-VRX design review, section Release 1.1 change, names the
findings that each covers. The sign-off command allows twelve bench runs,
so in release 1.1's bench the ``interrupt`` run takes the place of
``mode_switch``, which the own mode-switch simulation runs on the same
patched copy with its pulse monitor. The copy's vector generator leaves
0x00C and 0x034 out of the addresses that ``random`` reads as unlisted,
and the patched testbench reads the vectors that it writes. ``make
eco-function-check`` runs the checks of the patched copy that need no
layout: the configuration's design, bench, coverage, mutant and fault
checks, the own reset, mode-switch and idle pool simulations and the
crossing reset handshake, about 10 minutes on 4 threads. ``make ci`` runs
release 1.2's instead (see Reset order checks).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Judges
   * - ``interrupt`` run of the ECO's testbench
     - the events, each setting its bit, a clearing write against a stream
       of events, the enable, reads of both registers, the window in which
       ``irq`` follows, and each reset alone and together
   * - four-state reset simulation, RTL and routed netlist
     - ``irq`` among the control outputs that must be known after reset, and
       a read of ``ID`` after each reset
   * - the crossing handshake alone, four states
     - each order of release of the core and the partner reset
   * - the ECO's clock report on the sign-off parasitics
     - insertion (380 ps) and skew (60 ps) of ``core_clk`` and ``fab_clk``
   * - the ECO's sign-off configuration
     - all its checks, among them the electrical check, the frozen check
       against release 1.0's final DEF and the crossings check (the level
       into its synchronizer)
   * - scan shift simulation of the ECO's routed netlist
     - every chain, with chain 2 at 1,467 flops and chain 15 at 101

The ``interrupt`` run failed on three faulty copies of the patched RTL, one
fault each, which the ECO's configuration plants again as faults: an event
that sets no bit (bit 4 never set), a write of 1 that clears nothing, and
``irq`` that ignores ``IRQ_ENABLE``. It does not catch a clear that wins
over an event in the same core cycle, because the clearing write executes
at a fixed phase after the ``apb_clk`` edge that launched it and no
``apb_clk`` edge samples the one-cycle dip of the level; nor a level flop
without its reset, since the level is computed again from cleared registers
before the hold ends. Both are listed as weaknesses.

Reset order checks
==================

Releases 1.2 and 2.1 change the reset order at two crossings, as a change on
the routed databases of release 1.1 and of the speed grade. The register
response keeps its value through a core reset, and side B of the crossing
reset handshake takes side A's request only while side A is out of reset.
Both are checked on the copy of the sources that the patches in
``eco/reset_order/`` change, and on the change's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Judges
   * - read of ``ID`` across a core reset, in ``reset_min``
     - 16 reads, each with ``rst_core_n`` falling 16.137 to 31.137 ns
       after the ``apb_clk`` edge that drives ``PENABLE``, 1 ns apart; a
       read that ends OKAY must return 0x56525801, and one that ends with
       ``PSLVERR`` must return 0
   * - four-state reset simulation, RTL and routed netlist
     - nine orders of release at power-up: in turn, each of ``rst_fab_n``,
       ``rst_mac_n`` and ``rst_apb_n`` alone 2 and 150 ns ahead of
       ``rst_core_n``, ``rst_fab_n`` also 23 ns ahead, and all three
       23.9 ns ahead
   * - the crossing handshake alone, four states
     - the core on side B, as in ingest and the registers, and on side A,
       as in the tile writer, with the other side on ``mac_clk``,
       ``apb_clk`` and ``fab_clk`` and five orders of release: 30 runs
   * - the proof for mutant 9
     - the change's handshake (``RESET_CROSSING_RTL``)
   * - faults of the change's sign-off configurations
     - the response cleared by the core reset (the bench), and side B
       taking the request in ``B_STOP`` while side A is in reset (the
       crossing handshake)

On release 1.1's RTL the read of ``ID`` ends OKAY with 0x00000000 at 9 of
the 16 points (the reset falling 20 to 28 ns after the edge). With the
change it ends with ``PSLVERR`` 1 at the first four points and returns
0x56525801 at the others, at 0.678 and at 0.625 ns. Release 1.1's routed
netlist stays unknown in four of the nine orders, each with ``rst_fab_n``
ahead (00xxx100 at 2 ms), and release 1.2's passes all nine. The crossing
handshake fails 4 of 30 runs on release 1.1's RTL, all with the core on
side A, and 12 on release 1.0's, and passes all on the change's.
``make ci`` runs release 1.2's and 2.1's checks that need no layout, the
change on each routed database and the checks of its layout (``make
eco2-ci`` and ``make eco2-ci GRADE=1600``), in place of those of release
1.1's copy and of the grade's release 2.0.

Speed grade 1600 checks
=======================

The speed grade runs release 1.1's testbench, as locked, on its own copy of
the sources (release 1.1's patches and the grade's), with ``+period_ns=0.625``
in every bench run, coverage, mutant and fault check. The testbench keeps
time on a 1 ps grid, so the PLL's half period of 312.5 ps runs as 313 ps and
the PLL at 0.626 ns, as the command's bench check reports. Every run but
``workload`` passes there. The ``workload`` run divides its measured window
by the nominal period and reads 4.01 header cycles a record, over its limit
of 4, and fails. At 0.624 and 0.626 ns, whose half periods lie on the grid,
it reads 4.00 and passes. The runs that rest on it, coverage, the mutant
check and the idle pool simulation with the faults that it catches, cannot
pass at 0.625 ns, and stand open in ``signoff/pending`` with that cause. The
power workload runs at 0.624 ns, 0.16% faster than the constraints' clock.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Period and judge
   * - the command's bench, coverage, mutants and faults
     - ``+period_ns=0.625`` (runs at 0.626 ns); ``workload`` fails its header
       check only
   * - power and IR drop
     - the ``workload`` run at 0.624 ns
   * - mode-switch simulation
     - 0.625 ns; pulses at the core clock mux output judged at 312.0 ps
   * - idle pool simulation, RTL
     - 0.625 ns; ``workload`` fails its header check only
   * - four-state reset simulation, crossing handshake, scan shift
     - the locked benches' own PLL of 0.678 ns, so the phases of the
       handshakes at 0.625 ns are left to the command's reset runs
   * - equivalence of the final netlist with the grade's RTL
     - scan enable held at 0
   * - the command's rtl check, final netlist against the grade's RTL
     - scan enable and test mode held at 0; the change stage stops where a
       clock gate copy that clocks a macro takes its enable from another
       cell than its gate (through buffers alone), which the check cannot
       pair (run 43); from run 45 on none does

``make ci`` runs the grade's flow to GDS with the floorplan, scan,
constraint, clock and SLVT checks and the early checks, and then release
2.1's checks that need no layout, its change and the checks of its layout
(``make grade-ci``). A step that fails there stands open only where
``signoff/pending`` lists it.

Running
=======

The testbench runs in the simulator that the tool notes in ``tools/`` name.
From the root of the repository::

   python3 model/gen_cases.py --out tests/cases
   make bench-case CASE=workload

``CASE`` selects the run, and the target adds ``+period_ns=0.678`` as the
sign-off command does. It prints the run's ``test``, ``FIGURE``, ``ERROR``
and ``BENCH`` lines, keeps the log in ``build/vrx/checks/bench_CASE.log``
and fails unless the last line is ``BENCH PASS``, so a name without vectors
fails. ``BENCH_ARGS=+verbose`` prints each command as it runs. The
testbench writes no files, and its random choices come from its own
generators with fixed seeds.
