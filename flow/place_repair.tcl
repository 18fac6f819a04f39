source [file join [file dirname [info script]] slack_report.tcl]

# placed timing, ideal clocks
report_slack $::env(REPORTS_DIR)/3_slack_placed.rpt "placed, before setup repair"

# setup repair
# hold waits for the tree, since ideal clocks give it nothing to measure
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_slack $::env(REPORTS_DIR)/3_slack_repaired.rpt "placed, after setup repair"
