# placed timing by clock and corner, setup then hold
set report [open $::env(REPORTS_DIR)/3_clock_slack.rpt w]
puts $report [format "%-14s %-6s %-6s %10s %12s %10s" clock corner check wns_ps tns_ps failing]
foreach corner [sta::corners] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {max min} {
      set paths [find_timing_paths -path_group $name -corner [$corner name] -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst 0.0
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
          set worst $slack
        }
      }
      puts $report [format "%-14s %-6s %-6s %10.1f %12.1f %10d" $name [$corner name] \
        [expr {$check eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
    }
  }
}
close $report
puts [read [open $::env(REPORTS_DIR)/3_clock_slack.rpt]]
