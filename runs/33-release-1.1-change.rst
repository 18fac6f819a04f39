==============================================
Run 33: the engineering change of release 1.1
==============================================

Run 33 is the development of release 1.1's change stage on the layout of
release 1.0, rebuilt in the working tree from run 32's databases (equal by
SHA-1). Each try ran ``make eco-final``: the patched copy of the sources,
its synthesis, the released scan chains and clock gate copies put on the new
netlist (``flow/eco_netlist.py``), and the change stage on a copy of the
released final database.

Netlist update
==============

The stage leans on the router's netlist update, which pairs registers,
macros and ports by name and keeps every cell whose signal is unchanged. A
first try on the released netlist itself, as a change that changes nothing,
removed the 25 clock gate copies that the flow had made by region and moved
6,857 clock pins onto the originals, because the synthesized netlist has no
copies. A second try, with the copies added to the new netlist, still
changed 568 inputs, all of them at the SRAM macros of ``u_context``, whose
bus pins the netlist writer had dropped from the rewritten instances. With
both mended, the update of the released netlist changed nothing::

   [INFO ECO-0020] Of 90008 inputs of registers, blocks and output ports 0 get another signal.
   [INFO ECO-0023] Of 225405 cells 0 go and 0 come; 0 pins of cells that stay change nets; 0 nets have other pins.

On the netlist of release 1.1 the update brought 22 registers, 195 cells and
the port ``irq``, and changed the pins of 434 nets.

Placement and timing
====================

With every released cell locked, the legalizer found no room for the new
cells at its default reach, because the rows near the register block are
full, and it placed them with a reach of 60 um. The new logic loads released
nets of the register block's read path, whose bound into the core clock
(678 ps) then failed by up to 430 ps at the slow corner. Design-rule repair
and setup repair took it to -134 and then -81 ps. The cells on the worst
path to each failing endpoint were then unlocked for resizing only, and
locked again if they kept their size, which met setup in every mode.

================================ ========= ========= ========= =========
After                            full SS   lite SS   hold FF   released
                                 setup     setup               cells
                                 (ps)      (ps)      (ps)      resized
================================ ========= ========= ========= =========
netlist update and routing       -405.0    -372.0    9.8       0
design-rule and setup repair     -87.1     -87.1     9.8       0
resizing on failing paths        +6.6      +8.7      9.8       21
the stage's last routing         +5.7      +8.0      9.8       21
================================ ========= ========= ========= =========

These are the stage's own figures with its extraction, for the layout of the
stage's last leaf rule below. 76 released cells were removed, 6 of the
resized ones moved, and the fillers came back as 115,652 new cells with the
new logic.

With an earlier leaf rule the resizing also moved a register that had kept
its size (``u_regs.response_data[0]``), so the cells that keep their size
are now locked again before the legalizer runs, and the stage names any
released cell that moves without a new size.

Clock leaves
============

Each new flop goes on a released leaf net of its own clock. ``core_clk``
insertion, from ``make clock-report`` on the flow's extraction at the slow
corner in full, was 370.6 ps in release 1.0 (377.2 ps with the sign-off
parasitics).

==================================================== ===========
Leaf rule                                            insertion
==================================================== ===========
fewest sinks within 20 um of the flop's first place  375.9 ps
earliest leaf within 30 um of the first place        377.5 ps
earliest leaf within 10 um of the legal place, at    374.0 ps
most two new flops a leaf
least arrival, wire and load within 10 um of the     372.0 ps
legal place, at most three a leaf (the stage's rule)
==================================================== ===========

With the first rule the latest sinks were the new flops and the released
flops of the loaded leaves, up to 9 ps later than in release 1.0. With the
second the legalizer had moved the flops up to 30 um from their leaves. With
the third, two flops (``interrupt_status[7]`` and ``[8]``) found no leaf
with room within 10 um and went on the nearest, 21 and 24 um away, which
took that leaf's wire from 14.5 to 39.9 um and its sinks 7.6 ps later. The
latest sinks are now bank 3's address registers (374.0 ps, 4.6 ps later),
whose clock gate hangs below the same upper tree level, so a loaded leaf
slows its siblings too. The leaves that the new flops loaded grew by 2 to
25 um of wire; 31 clock nets changed, and no clock net outside the register
block's region. The stage's rule now weighs a leaf's arrival against the
wire to the flop and the new flops that it already took, which put every
flop within 10 um of a leaf and gave 372.0 ps, 1.4 ps over release 1.0.

Checks on the first layout
==========================

On the layout of the first leaf rule, the sign-off command passed ``slack``
(63 of 63), ``electrical`` (19 of 19), ``structure``, ``crossings`` (once
the interrupt's crossing named the register crossing's hold as its clear),
``coverage``, ``equiv``, ``design`` and ``bench`` (the 12 runs of the patched
testbench), and ``frozen`` with the exceptions that ``flow/eco_frozen.py``
writes. The scan shift simulation passed with chain 2 at 1,467 flops and
chain 15 at 101, and the four-state reset simulation of the routed netlist,
which fails on release 1.0, passed. These were ``--only`` runs and are no
sign-off.

A clean checkout of commit f0b07f2 rebuilt release 1.0 with run 32's SHA-1
and the change's layout with the same SHA-1 as this working tree
(``6_final.def`` 1d014a7a, ``6_final.v`` 4c2ebbbc), so the stage repeats.
Its ``make signoff ECO=1 RELEASE=1 RECORD=1`` stopped at once, because the
command compares a release run's figures with the record and takes them
only from a run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
