# port budgets count from the mean arrival at the registers, which the
# constraints take from the tree once it stands, so they are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay and skew at the registers

# both extremes are late arrivals, so the slow corner sets them and the
# report is not a mix of corners
set report_file $::env(REPORTS_DIR)/4_clock_tree.rpt
set report [open $report_file w]
puts $report [format "%-10s %-10s %6s %12s %12s %8s" clock sinks count earliest_ps latest_ps skew_ps]
foreach clock {core_clk fab_clk} {
  array set earliest {}
  array set latest {}
  array set count {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match {fake*} $master]} {
      set kind macros
    } else {
      set kind registers
    }
    set early [get_property $pin arrival_max_rise]
    set late $early
    if {![info exists count($kind)]} {
      set count($kind) 0
      set earliest($kind) $early
      set latest($kind) $late
    }
    incr count($kind)
    set earliest($kind) [expr {min($earliest($kind), $early)}]
    set latest($kind) [expr {max($latest($kind), $late)}]
  }
  foreach kind {registers macros} {
    if {[info exists count($kind)]} {
      puts $report [format "%-10s %-10s %6d %12.1f %12.1f %8.1f" $clock $kind $count($kind) \
        $earliest($kind) $latest($kind) [expr {$latest($kind) - $earliest($kind)}]]
    }
  }
  array unset earliest
  array unset latest
  array unset count
}
close $report

sta::redirect_file_append_begin $report_file
foreach clock {core_clk fab_clk} {
  report_clock_skew -clock $clock -digits 1
}
sta::redirect_file_end
puts [read [open $report_file]]
