source [file join [file dirname [info script]] slack_report.tcl]

# timing on the global routes, after the stock repair
report_slack $::env(REPORTS_DIR)/5_slack_global_route.rpt "global routes, after repair"
