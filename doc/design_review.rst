========================
Atsugi-VRX design review
========================

The architecture was reviewed before design work began by working concrete
cases through it and recomputing its budgets. Findings R1 to R12 come from
that review, and S1 to S4 from a second reading of its clocks and resets.
Every fix is part of the Atsugi-VRX design specification.

Each finding is covered by the testbench runs, simulations or layout runs
named in the last column. All twelve testbench runs pass in the bench check
of the sign-off command. The four-state reset simulation (``make xcheck``)
and the mode-switch simulation (``make mode-switch``, the ``mode_switch`` run
with a monitor at the core clock mux output) pass on the RTL, and the scan
shift simulation (``make scan-shift``) passes through all 16 chains of the
routed netlist. The layout figures in the last column are from run 30, one
``make signoff`` from a clean checkout, which rebuilt the layout of run 29
bit for bit and gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one bucket per key, 128 keys hashed into 256 buckets fill only
       about 101 of them, so about 27 flows cannot be installed.
     - serious
     - Three hashes and three bucket reads per frame, the fourth read slot
       for table access. Software places flows by cuckoo insertion and
       writes a moved entry's new bucket before it clears the old one.
     - flows128
   * - R2
     - The context was updated before the frame was known good, and
       verdicts met segments by order alone. An FCS error on beat 18 still
       advanced the sequence, and a frame cut at beat 6 after announcing
       three rows shifted all later verdicts onto the wrong segment.
     - serious
     - The header record leaves the parser with the last beat, carrying the
       error flag and the length check. Each SRD gets a segment, empty
       when its payload is missing, and both carry a tag that the writer
       checks.
     - errors
   * - R3
     - Two lanes carry 188.8 Gb/s. Frames of 1,506 bytes on both ports need
       180 lane cycles in 180.07, so one stall a frame loses frames.
     - moderate
     - ``LANES`` is chosen from 3 to 6 by the placed cell count, and is set
       to 3.
     - workload at three and four lanes, line rate 100%
   * - R4
     - The two geometry words were written at least 60 ns apart, and a
       frame between them used an address of neither layout.
     - moderate
     - Both words are staged and written by one command in one context
       operation.
     - geometry
   * - R5
     - After a reset with the PLL off, synchronously reset mux flops on the
       stopped clock kept their power-up state, and an enable left at 1
       blocked the other side, leaving ``core_clk`` dead.
     - serious
     - The four select flops are cleared asynchronously by ``rst_core_n``,
       and the selected side enables itself after reset.
     - mode_switch (reset with the PLL stopped and ``core_clk_sel`` 1),
       four-state reset simulation
   * - R6
     - Scan shift went through the glitch-free handshake. Shift data that
       cleared both enables dropped ``scan_clk`` pulses on the 13 core
       chains only, which then fell a bit behind.
     - serious
     - The ``AO222`` output stage has a ``scan_clk`` term under
       ``test_mode``, the select flops are outside the chains, and both core
       sources are defined in all modes.
     - scan shift simulation through all 16 chains of the routed netlist
       with random patterns, both core sources stopped and the core reset
       held during shift (run 30)
   * - R7
     - A reset of one domain left the FIFO pointers inconsistent. After a
       core reset alone the mac side saw 100 words in a 64-word FIFO, and
       after a fab reset alone old AXI entries were sent again.
     - serious
     - Each crossing is reset as a unit by a handshake that clears both
       pointers and holds both ports until both sides are out of reset.
       Minimum reset lengths are derived from the slowest partner.
     - reset_traffic, reset_min
   * - R8
     - Registers behind an idle clock gate missed the synchronous reset.
       A bank not accessed during reset kept a random read select, which
       ORed garbage into the merged read data.
     - moderate
     - The enable of each clock gate is ORed with the reset of its unit.
     - four-state reset simulation, random
   * - R9
     - The core tree could not meet 380 ps. Input buffer, test mux, AND2,
       OR2, a 370 um trunk, a bank gate and two leaf levels took 499 ps in
       RVT and 410 ps in LVT, derated.
     - serious
     - Test selection merged into the ``AO222``, SLVT tree cells, the trunk
       on M7, an insertion budget by stage and a trial tree at the first
       floorplan.
     - clock report in full and lite at both corners, judged against 380
       and 60 ps: run 30 reads 370.6 ps of insertion and 32.9 ps of skew at
       the slow corner, after clock gate copies and smaller leaves (run 25
       read 391.0 ps)
   * - R10
     - One context update per SRD missed line rate. The smallest three-row
       frames (113 bytes on the wire) need 663.7 M row updates a second on
       both ports, against 368.75 M.
     - serious
     - One header record per frame, with one lookup and one
       read-modify-write for all its rows.
     - workload with the smallest one-row and three-row frames, header
       cycles at most 4
   * - R11
     - The logic budget of 560 ps a cycle was too generous at SS. Scan flop
       clock to output and setup leave 473 ps in RVT, 508 ps in LVT and
       528 ps in SLVT, and less between distant branches of the tree.
     - moderate
     - The cycle budget is derived with LVT flops and reduced between
       distant branches, and SLVT cells are kept for the context loop and
       the clock trees.
     - the sign-off command's slack check of run 30, met in every mode at
       every corner, and the SLVT share, 15.61% against 28%
   * - R12
     - Reset synchronizers at the west end stretched the fab tree to 427 ps
       in RVT and the core reset path across the strip to 665 ps of 678 ps.
     - moderate
     - Each synchronizer sits at the root of its clock, and each unit registers
       the reset once.
     - the sign-off command's slack check of run 30, met in every mode, and
       its clock report: fab clock insertion 292.3 ps at the slow corner
       (see R9)
   * - S1
     - A core reset clears both mux enables and stops ``core_clk``. A core
       synchronizer of plain flops then never sees an edge while reset is
       asserted and samples the released pin once the clock restarts, so
       no core register is reset while the partner sides of the crossings
       are.
     - serious
     - The core synchronizer is four asynchronously cleared flops, released
       on the fourth ``core_clk`` edge after the clock restarts, and the
       partner sides take their copy from that stretched output.
     - four-state reset simulation, reset_min, mode_switch
   * - S2
     - A core reset alone during an accepted 8-beat burst with 3 beats sent
       forced ``axi_wvalid`` low before its handshake, which AXI forbids,
       and lost 5 beats, and the frame store misaligned all later bursts.
     - serious
     - The fab side completes each issued burst with ``wstrb`` 0 before it
       reports stopped. Only ``rst_fab_n`` abandons a burst.
     - reset_traffic, core reset in mid-burst with ``axi_wready`` stalled
   * - S3
     - With the tile writer idle and its clock gate closed, a fab reset
       alone cleared the fab pointer while the core pointer, behind the
       gate, kept 37. Old entries were then sent after release. The
       register file's APB crossing had the same fault.
     - serious
     - The pointer and handshake registers of the crossings, and any
       register that the reset of a partner clears, run on the ungated clock.
     - reset_idle
   * - S4
     - Case analysis made the enable pins of the ``AO222`` constant in full
       and lite, and ``test_mode`` forced them in shift, so the half-period
       path from each enable flop to the ``AO222`` was timed in no mode. A
       400 ps path would sign off and cut a short pulse during a switch.
     - serious
     - No case analysis on the enables in full and lite, the source
       selected through the generated clock with the other source stopped,
       and explicit half-period checks at both ``AO222`` enable pins.
     - The checks at both enable pins are in the constraints of every mode,
       and the sign-off command's slack check of run 30 meets them in every
       mode at every corner. The per-mode timing reports list them.
