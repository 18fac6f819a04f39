=====================================================
Runs 44 and 45: gate copies that clock macros
=====================================================

Run 43's sign-off failed the command's rtl check: three clock gate copies of
``u_context`` (7, 10 and 11) found no partner in the RTL, so the clock pins
of the four context macros (``u_word0`` to ``u_word3``, read and write
clocks) differed from the RTL and 139 registers stayed undecided.

Cause
-----

The flow makes the copies in the clock tree setup (``flow/cts_setup.tcl``),
each with its gate's enable net. Setup repair after the tree then rebuilt
that net of the context store's gate as a tree of inverter pairs: the gate
and copies 1 to 5 take the enable through ``rebuffer36545`` and
``rebuffer36547``, copies 6 and 7 through ``rebuffer36545`` and
``rebuffer36546``, and copies 8 to 11 through four inverters. All compute
the same function of ``u_context._2422_``, but, followed through buffers
alone, each group reaches another cell. Of the 198 copies, 81 take their
enable from another cell than their gate; the check found no partner only
for the three that clock macros, since a register's clock gate is proved as
an enable and a macro's clock pin is compared with the RTL's gate.

A copy of run 42's final DEF with those five inverters changed into buffers
of the same drive (the function unchanged, placement ignored) passed the
rtl check on its own (``--only rtl``, 4 minutes), which confirmed the cause.
In release 1.1 the copy that clocks the macros took the enable through one
buffer from its gate's cell, and passed.

Run 44: the macros stay on the gate
-----------------------------------

The clock tree setup gathered each gate's macro clock pins into the group
that held most of them and kept that group on the gate itself, so that no
copy clocks a macro. The rtl check passed on run 44's layout (2 of 69,139
compare points on random cycles). But the new grouping moved the context
gate's subtree, and from the same placement the global route repair ended
differently: routed, full setup at the slow corner read -99.2 ps at
``u_pool.g_bank[0].u_bank.bank_data[251]`` (the crossbar from
``u_pool.bus1_data``, 130 ps more data path than in run 42), and the change
stage made no setup round at that miss. The setting was dropped.

Run 45: buffers under the enable of those copies
------------------------------------------------

Run 45 keeps run 42's settings, which rebuilt run 42 up to the routed
database (-22.1 ps before the change stage, as in run 42). The change stage
now starts with ``flow/gate_enables.tcl``: for each copy that clocks a macro
and takes its enable, through buffers alone, from another cell than its
gate, every inverter in its enable's tree becomes the buffer of the nearest
drive, where every pin of the tree then keeps its value (else the stage
stops); the tree's nets are marked for the repairs to leave, the buffers are
legalized with every other cell held, and their nets routed again. The
stage then checks that no such copy is left, and stops otherwise; on run
42's routed database, before the buffers, the same check names copies 7, 10
and 11 (run 45's log). In run
45 the five inverters under ``u_context._2422_`` became ``BUFx3`` and
``BUFx4``. The context gate's enable pins kept 32.5 to 115.1 ps of setup
slack in run 42, with two to four inverter delays of room.

The rtl check passed on run 45's layout (486 compare points on random
cycles, as in the releases). Full setup at the slow corner after the
change stage read -2.5 ps (run 42: -1.9 ps), at the same ``u_writer1``
endpoints.
