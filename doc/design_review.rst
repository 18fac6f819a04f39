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

Release 1.1 change
==================

The interrupt of release 1.1, which the Atsugi-VRX design specification plans
in its section Engineering change of release 1.1, was reviewed in the same way
before its RTL was written. Cases were worked through its interface, plan
and integration text against the release 1.0 RTL and layout. Findings E1 to
E12 come from that review, and every fix is part of the Atsugi-VRX interface
specification, the design specification or the integration notes. The
covering runs belong to the ECO. Run 34 is the sign-off of release 1.1's
layout without the release bars, with every own check; its results stand
in the last column. Run 35, the release run under the release bars, rebuilt
the same layout bit for bit and passed the same checks and runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new sink makes its clock leaf later. Under the earlier rule, which
       let a leaf take new flops up to 32 registers within 25 um, the 11
       ungated core flops on one leaf of the register block raise
       ``core_clk`` insertion from 377.2 ps to about 380.9 ps with the
       sign-off parasitics (an estimate from a timing analysis of the
       release layout at the slow corner with lumped leaf loads).
       Incremental detailed routing can also move the clock trunks.
     - serious
     - Each new flop goes on the leaf with the fewest released sinks among
       those of its clock or scan enable within 20 um, and a leaf takes at
       most two new flops. No tree is built or rebalanced. The ECO's clock
       report judges insertion and skew against 380 and 60 ps, and a miss
       stands in ``signoff/pending``.
     - the ECO's clock report on the sign-off parasitics, in run 34
   * - E2
     - The fillers were placed after the incremental detailed routing. A
       decap cell dropped into a gap after routing can land on the M1 shapes
       of a new wire and give a short or a spacing marker.
     - moderate
     - The fillers are placed back before the last detailed routing, as in
       the release's change stage.
     - the ECO's sign-off configuration, routing and DRC checks, in run 34
   * - E3
     - Resets and irq said that neither register changes in an APB reset.
       An ``IRQ_STATUS`` write whose request leaves the APB side 1 ns
       before ``rst_apb_n`` falls still clears its bit in the core about
       3 ns later, so a testbench written from that row fails a correct
       design.
     - moderate
     - A write of an access that the reset abandons may or may not take
       effect, as Resets and modes states for every register.
     - the ``interrupt`` run of the ECO's testbench (resets), in run 34
   * - E4
     - ``apb_clk`` may stop while the core is in reset. ``irq`` is then
       unknown at power-up and stays high through a core reset, while the
       integration notes said that it is low in every reset.
     - moderate
     - ``irq`` changes only at ``apb_clk`` edges, is unknown at power-up and
       keeps its value while ``apb_clk`` is stopped. The interrupt
       controller ignores ``irq`` until ``apb_clk`` has run four cycles
       after a reset.
     - the ``interrupt`` run (resets) and the four-state reset simulation
       with ``irq``, in run 34
   * - E5
     - The handler read ``IRQ_STATUS``, then the counters, then cleared the
       bits. An error response between the counter read and the clear is
       cleared with its bit and raises no interrupt, so software holds 5
       errors while ``AXI_ERRORS`` is 6 until some later event.
     - moderate
     - The handler reads ``IRQ_STATUS``, clears the bits that it read, and
       then reads the counters. An event before the clear is in the counter
       read, and one after it sets its bit again.
     - the ``interrupt`` run (clear against event), in run 34. The
       handler's order itself is software and is not tested.
   * - E6
     - Which registers' logic differs was not defined. Taken as whole fan-in
       cones from a new synthesis, the read data register alone replaces a
       repaired cone of 1,069 gates with unplaced ones and adds about 2,000
       names to the ``[frozen]`` exceptions.
     - moderate
     - The router's netlist update proves each register, macro and output
       port input of the layout equal to the new netlist's or not, and only
       differing inputs get new gates. In run 33 it brought 195 cells and
       removed 76.
     - the ECO's sign-off configuration, frozen check with its cell counts
       and the equivalence checks, in run 34
   * - E7
     - The ``[frozen]`` exceptions lacked the output buffer of ``irq``,
       which the electrical check requires at every output that switches,
       the fillers that the stage removes and places again, and the new
       sinks of clock leaves.
     - minor
     - The frozen check's exceptions are written from the two DEF files and
       name every removed or moved released cell, each new flop and the new
       pin with the pin that it shifts. Fillers are not judged, and the
       electrical check holds the output buffer of ``irq``.
     - the ECO's sign-off configuration, electrical and frozen checks, in
       run 34
   * - E8
     - The latency figures of ``irq`` did not say where they count. At the
       pin the ``apb_clk`` tree adds about 0.53 ns and the output path up to
       its budget, so a netlist simulation with delays that measures at the
       pin can see more than 30.68 ns.
     - minor
     - The figures count clock edges at the registers and leave out
       insertion, wire and output delay.
     - the ``interrupt`` run (latency window), in run 34
   * - E9
     - The ``rst_mac_n`` and ``rst_fab_n`` rows said that neither register
       changes and then that an event sets its bit. They also said that
       ``axi_bready`` is low in the whole fab reset, although it falls on
       the third or fourth ``fab_clk`` edge.
     - minor
     - Neither reset clears a register, and ``axi_bready`` falls on the
       third or fourth ``fab_clk`` edge after ``rst_fab_n`` falls.
     - the ``interrupt`` run (resets), in run 34
   * - E10
     - An enabled bit set and cleared within one ``apb_clk`` period gives
       ``irq`` one pulse of 10 ns or none, and ``irq`` falls and rises again
       around ``rst_apb_n`` with a bit pending. Neither was stated, and a
       controller can take an interrupt with no bit set.
     - minor
     - Both cases are stated, and a handler that finds no enabled bit set
       returns.
     - the ``interrupt`` run (clear against event, resets), and the
       crossings check of the ECO's sign-off configuration, which requires
       a flop at the source of the level, in run 34
   * - E11
     - The integration notes named no chain and no length for the 20 core
       flops, while every shift grows from 1,447 to 1,467 cycles.
     - minor
     - The integration notes name chain 2 (1,467 flops) and chain 15
       (101 flops) and the new shift length.
     - the scan shift simulation of the ECO's routed netlist, in run 34
   * - E12
     - The four-state reset simulation checks a fixed list of control
       outputs without ``irq``. A synchronizer without reset would also
       give a known ``irq`` there, because the level is already cleared.
     - minor
     - The ECO's testbench patch adds ``irq`` to the list, and the reset
       cases of the ``interrupt`` run check that ``irq`` falls by the
       stated edge.
     - the four-state reset simulation with ``irq`` and the ``interrupt``
       run (resets), in run 34

Reset order of the crossings
============================

Two faults of the reset order at the clock crossings were found after
release 1.1 and the speed grade had been laid out, by four-state and
timed simulations of resets that fall and end around a crossing's
handshake. Findings K1 and K2 are these faults, and K3 comes from a reading
of every register that one domain takes from another on a handshake, for the
same order. The fixes are part of releases 1.2 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A read of ``ID`` whose acknowledge is crossing back when
       ``rst_core_n`` falls 21 ns after the ``PENABLE`` edge ends with
       ``PREADY``, ``PSLVERR`` 0 and ``PRDATA`` 0. The core reset clears
       ``response_data`` about 13 ns after the fall, once the core clock
       runs again, and the APB side takes it on the acknowledge before its
       hold has crossed two ``apb_clk`` flops.
     - serious
     - No reset clears ``response_data``, which is written only with the
       acknowledge.
     - the read of ``ID`` across a core reset in ``reset_min`` (9 of 16
       points fail before the fix)
   * - K2
     - With ``rst_fab_n`` released 2 ns or more before ``rst_core_n``, the
       tile writer's crossing stays unknown in four states, and the AXI4
       outputs with it. Side B in ``B_STOP`` takes side A's request, which
       is unknown while the stopped core clock holds side A's reset.
     - serious
     - Side B takes the request in ``B_STOP`` only while side A is out of
       reset, as it already did in the cleared state.
     - the four-state reset simulation of the routed netlist in nine
       release orders (four fail on release 1.1), and the crossing
       handshake with the core on side A (four of 30 fail)
   * - K3
     - A register that one domain clears in its own reset and another
       domain takes on a handshake could reach the other side before the
       hold, as in K1.
     - moderate
     - None besides K1. The request registers clear two ``apb_clk``
       cycles after the APB reset's root, which the core sees in two core
       cycles, and the FIFO pointers and the error count clear at least one
       partner cycle after the partner's hold.
     - a reading of the RTL only, and the reset runs of the bench, each
       reset alone and together in traffic

Speed grade 1600
================

The faster speed grade, which the Atsugi-VRX design specification plans in
its section Speed grade 1600, was reviewed twice. Findings G1 to G5 come from
the review of the grade's plan and limits before the specification's section
was written, and each fix is part of the locked limits or of that section.
Findings H1 to H12 come from a second reading, before any change to the RTL,
of the specification's section, the grade's locked limits, its constraints
patch and its sign-off configuration. It worked cases through the cycle
budgets, the crossing bound in every mode, the throughput at both core
clocks, the reset lengths, the clock tree limits and the build of the grade
beside releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The crossing bound of 0.625 ns applies in ``lite`` too and does not
       scale with the core uncertainty. Release 1.1's worst bounded path,
       ``u_regs.request_address[3]`` to ``u_regs.port_enable[1]``, has
       +31.6 ps at 0.678 ns in both modes, so -21.4 ps at 0.625 ns, and it
       is mostly wire.
     - serious
     - One bound of 0.625 ns in every mode. The bounded crossings are one
       group of the paths to shorten, this path by name.
     - the sign-off slack check of ``vrx1600`` in ``full`` and ``lite``, and
       the path's slack in the run records
   * - G2
     - The budget between distant tree branches was 9 ps optimistic, since
       the 49 ps lost under derate comes off it too. A crossbar strip
       crossing built to 370 ps ends at about -9 ps.
     - moderate
     - 360 ps for a strip crossing of the crossbar.
     - placed and routed timing at SS in ``full``, worst crossbar path in
       the run records
   * - G3
     - ``cells = 160000`` lets synthesis reach 1.5 times it, and the SerDes
       and ``lite`` core uncertainty of 37.2 ps lay 0.04 ps under 3% of
       1.2412 ns.
     - moderate
     - Uncertainty of at least 37.24 ps. ``cells`` stays a ceiling at twice
       the planned count, and the synthesized count is recorded in every
       run.
     - the sign-off sdc and size checks of ``vrx1600``
   * - G4
     - The die-area goal alone let the outline and the pins move: a die of
       580.0 x 114.05 um has 66,149 um2, and a pin script run again could
       move ``axi_*`` by 20 um.
     - serious
     - Goals on the die's width and height, and a ``[frozen]`` table that
       keeps the pins, their order and the outline of release 1.1's final
       layout.
     - the sign-off goals and frozen checks of ``vrx1600``
   * - G5
     - An IR limit of 2% read at 0.7 V (14 mV) is looser than the
       specification's 2% of 0.63 V (12.6 mV). Scaled to 1.6 GHz, release
       1.0's 11.2 mV becomes about 12.15 mV.
     - moderate
     - ``ir_drop_pct = 1.8`` in the grade's limits.
     - the sign-off ir check of ``vrx1600``
   * - H1
     - The grade's floorplan placed its pins afresh, and ``irq`` took no
       region, so the frozen pins check would fail only at the end of a
       run. The shared pin script cannot name ``irq``, because release
       1.0's netlist has no such port.
     - serious
     - The grade's floorplan takes every signal pin, with its layer, shape
       and place, from release 1.1's final DEF and locks it; the macros
       keep their places.
     - the floorplan log of runs 37 to 51 (1,629 pins placed), and the
       frozen check of ``vrx1600`` in runs 43 and 52
   * - H2
     - ``make signoff GRADE=1600`` ran release 1.0's configuration, and the
       grade's frozen start, release 1.1's final DEF, had no rule in the
       grade's build.
     - serious
     - The grade's sign-off runs ``signoff/vrx1600.toml`` under its own
       level name, and its floorplan and sign-off first build release 1.1
       with a make call without the grade.
     - ``make signoff GRADE=1600`` (runs 43 and 52)
   * - H3
     - The grade had no CI step, so a landing that broke its patches, its
       constraints or its pins would pass.
     - moderate
     - ``make ci`` runs the grade's checks that need no layout and its flow
       through detailed routing, with its floorplan and scan targets.
     - ``make ci``
   * - H4
     - The locked testbench runs on a 1 ps grid, so the half period of
       312.5 ps becomes 313 ps and the PLL runs at 0.626 ns. The workload
       run divides by the nominal 0.625 ns and reads 4.0064 header cycles,
       printed as 4.01, over the limit of 4.
     - moderate
     - None in the testbench, which is locked. The mode-switch monitor
       judges at 312.0 ps, under the 313 ps pulses. The miss stands in
       ``signoff/pending`` with its cause.
     - the bench check of ``vrx1600`` (workload 4.01, the command reading
       0.626 ns applied), and the workload run at 0.624 and 0.626 ns,
       whose half periods lie on the grid (4.00); open in
       ``signoff/pending``
   * - H5
     - The bounded path of G1 had no remedy in the plan.
     - moderate
     - The path is read in every layout run, and it is shortened in the
       RTL only if the placed or routed report shows that layout cannot
       close it, for example by decoding the port control beside the APB
       request registers.
     - the run records: +164.6 ps after run 36's tree, +66.2 ps in run 39
       and +75.2 ps in runs 42 and 51 (flow extraction, ``full`` and
       ``lite``); no RTL change was needed
   * - H6
     - The four-state reset, crossing and scan benches run the PLL at
       0.678 ns whatever the grade, so the phases of the handshakes at
       0.625 ns are not simulated there.
     - moderate
     - None, since these benches are locked. The command's bench, whose
       reset runs take the grade's period, covers the handshakes at
       0.625 ns.
     - the bench check of ``vrx1600`` (reset runs)
   * - H7
     - The flow's constraints gave ``irq`` no output delay, since release
       1.1 never ran the whole flow.
     - minor
     - The grade's flow constraints give ``irq`` the APB budget.
     - the constrained check of ``vrx1600``
   * - H8
     - With the outline frozen at 418 rows, a resynthesis may grow by only
       485 um2 (5%) before the floorplan check's limit of 62.5% starting
       utilization.
     - minor
     - Speed comes first from threshold swaps, and the synthesized area is
       read before placement.
     - the floorplan target check of every grade run
   * - H9
     - Scaled with the clock, release 1.1's drop of 1.60% becomes about
       1.74%, within 0.06 points of the grade's 1.8%.
     - minor
     - The estimate stands in the specification, and a stronger grid over
       the pool banks is the remedy if the drop passes 1.8%.
     - the sign-off ir check of ``vrx1600``
   * - H10
     - A ``lite`` uncertainty of 37.24 ps lies exactly on the locked
       0.03724 ns, where a unit conversion can read it below.
     - minor
     - The grade keeps the released 37.3 ps.
     - the sign-off sdc check of ``vrx1600``
   * - H11
     - The timing and summary excerpts of a grade build would have
       overwritten release 1.0's files.
     - minor
     - Excerpts are named by level (``vrx1600``).
     - ``make signoff-excerpt`` and ``make timing-reports`` with the grade
   * - H12
     - The statement of work's mode-switch figure of 339 ps cannot hold at
       1.6 GHz, where every PLL pulse is 312.5 ps.
     - minor
     - The grade's mode-switch simulation judges pulses against half of its
       own period.
     - ``make mode-switch GRADE=1600`` (least pulse 313 ps, 44,182
       pulses judged, none short)
