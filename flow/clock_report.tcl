# insertion delay and skew of the core and fabric clocks

# one mode and one corner, as sign-off reads them, with the parasitics of the stage that the
# database has reached
set corner $::env(CLOCK_REPORT_CORNER)
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics extracted
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/clock_report.spef
  read_spef $::env(OBJECTS_DIR)/clock_report.spef
} elseif {[grt::have_routes]} {
  set parasitics "global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set title "[file rootname [file tail $::env(CLOCK_REPORT_ODB)]], [file rootname [file tail $::env(CLOCK_REPORT_SDC)]], $corner corner, $parasitics"
set report_file $::env(CLOCK_REPORT_FILE)

# clock gates by the clock mux at the root of their tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match {u_clocks.u_*_mux} [$driver getName]]} {
      return [$driver getName]
    } elseif {[string match {ICG*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

array set gate_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $pin] == 1} {
      lappend gate_arrivals([clock_root $inst]) [get_property $pin arrival_max_rise]
    }
  }
}

set macro_pins {}

# late arrivals from the clock pins, derates included, at every register and macro clock pin, and at
# the core clock mux output and the clock gates for the stages of the budget
set report [open $report_file w]
puts $report $title
puts $report [format "%-10s %-10s %6s %12s %12s %8s" clock sinks count earliest_ps latest_ps skew_ps]
foreach {clock mux} {core_clk u_clocks.u_core_mux fab_clk u_clocks.u_fab_mux} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set groups [dict create gates {} registers {} macros {} all {}]
  if {[info exists gate_arrivals($mux)]} {
    dict set groups gates $gate_arrivals($mux)
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match {fake*} [get_property [get_property $pin instance] ref_name]]} {
      dict lappend groups macros $arrival
    } else {
      dict lappend groups registers $arrival
    }
    dict lappend groups all $arrival
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match {fake*} [get_property [get_property $pin instance] ref_name]]} {
      lappend macro_pins [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  foreach kind {gates registers macros all} {
    set arrivals [lsort -real [dict get $groups $kind]]
    if {[llength $arrivals] == 0} {
      continue
    }
    puts $report [format "%-10s %-10s %6d %12.1f %12.1f %8.1f" $clock $kind [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
puts $report "\nmacro clock pins, latest first"
foreach item [lsort -real -decreasing -index 1 $macro_pins] {
  puts $report [format "%8.1f  %s" [lindex $item 1] [lindex $item 0]]
}
puts $report [format "core clock mux output at %.1f ps" [get_property [get_pins u_clocks.u_core_mux/Y] arrival_max_rise]]
close $report
puts [read [open $report_file]]
