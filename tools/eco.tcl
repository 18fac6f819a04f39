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
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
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
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
