# scripted engineering change on the routed database: the last timing misses of every mode

# the routed database of the flow's last routing step, in every mode at both corners; laypnr's
# repair on the routed design extracts, repairs, routes the changed nets again and takes back a
# round that loses, and the fillers leave the rows to it and come back after
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(ECO_MODES_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack_report "routed, before the change"

remove_fillers

# with GATE_ENABLES_TCL, the clock gate copies that clock macros take their enables through buffers
# from their gate's root; the cells changed are placed and their nets routed before the repair
if {[info exists ::env(GATE_ENABLES_TCL)]} {
  source $::env(GATE_ENABLES_TCL)
  gate_enable_buffers_routed
}
# with ECO_ALL_GAINS, a round routes for any gain, and a narrow miss at the end gets its late nets
# shortened and its late registers' clocks moved
set eco_gains [expr {[info exists ::env(ECO_ALL_GAINS)] && $::env(ECO_ALL_GAINS) ? {-all_gains} : {}}]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$eco_gains

# with EARLY_CLOCKS_TCL, the registers that launch paths still short of the margin take an earlier
# clock where their inputs' setup and their outputs' hold have room, and the repair runs again
if {[info exists ::env(EARLY_CLOCKS_TCL)]} {
  source $::env(EARLY_CLOCKS_TCL)
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  if {[early_clock_moves $::env(EARLY_CLOCK_BUFFER) $::env(ECO_SETUP_MARGIN) $::env(EARLY_CLOCK_CAPTURE) $::env(EARLY_CLOCK_HOLD)] > 0} {
    repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
      -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$eco_gains
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# the fillers' metal is drawn again around the wires; markers that the router leaves are mended in
# place, and a check of the whole wiring afterwards is the stage's report
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1
set markers [finish_route]
puts "eco: $markers router markers left after mending"
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack_report "after the change"
if {[info exists ::env(GATE_ENABLES_TCL)] && [llength [gate_enable_apart]] > 0} {
  error "eco: clock gate copies that clock macros take their enables apart from their gates"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
