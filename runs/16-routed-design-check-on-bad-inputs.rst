=========================================
Run 16: routed design check on bad inputs
=========================================

``flow/ci_check.tcl`` is the routed design's own check in CI. It was run on a
spoiled copy of run 15's routed database, in full mode, with three faults in
the database, a constraint file with a pin that does not exist, and a router
report with one violation:

- pool bank 0's first SRAM turned to R180 and left PLACED,
- the VSS pin of one cell in ``u_regs`` disconnected,
- the wires of one net in ``u_lanes`` removed,
- ``set_false_path -hold -to [get_pins u_pool.no_such_register/D]`` added to
  the full mode's constraints,
- one short in a copy of the router's report.

Every fault failed, and the check exited with an error::

  FAIL full sdc_matches: ... 2 objects or exceptions that match nothing
       {[WARNING STA-0363] pin 'u_pool.no_such_register/D' not found.} ...
  FAIL full parasitics: extraction failed: RCX-0577
  FAIL full slack_setup_slow: not timed without parasitics
  FAIL full macros: 46 macros, 1 illegal {u_pool.g_bank\[0\].u_bank.u_ram_low.u_macro not fixed}
  FAIL full supplies: 465892 supply pins, 1 unconnected u_regs._3974_/VSS
  FAIL full routed: 107642 nets, 1 without wires u_lanes._00001_
  FAIL full router_drc: 1 violations in the router's last report
  1 passed, 10 failed

A second trial on the unspoiled database took the full mode's constraints with
300 ps of setup uncertainty on ``core_clk`` and ``apb_clk`` deleted. It failed
on 230 unconstrained endpoints and on setup (-277.2 ps slow, -136.6 ps fast).
With a pending list that names ``vrx:slack:setup/full/*`` the setup items
passed as pending and the unconstrained endpoints still failed.

The floorplan and scan target check (``flow/check_targets.tcl``) now follows
the scan enable through inverters too, since the repairs rebuild that tree
with inverter pairs (up to 24 stages in run 15). On a copy of run 15's routed
database with one enable pin fed through a single added inverter it failed::

  FAIL scan_enable_tree: 20922 enable pins, 1 not reached from scan_en through
       buffers and inverter pairs, up to 24 stages, 1 loads on the port

Its new reading of routed wires per layer (``routing_layers``) passed on run
15 and was not tried on a bad input.

The first version of the routed design's check stopped at the extraction
error on the spoiled database, before its layout items, and now counts a
failed extraction as a failure of its own and goes on. An earlier version read extraction results
without handing them to the timer and reported hold misses that were not
there (run 07). Neither trial ran lite or shift.
