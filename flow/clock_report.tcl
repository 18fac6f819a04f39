# insertion delay and skew of the core and fabric clocks

# one mode and one corner, as sign-off reads them, with the parasitics of the stage that the
# database has reached, or with the parasitics that a sign-off run extracted from the same layout
set corner $::env(CLOCK_REPORT_CORNER)
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set signoff_spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$signoff_spef ne ""} {
  set parasitics "sign-off parasitics"
  read_spef $signoff_spef
} elseif {$routed} {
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

# every driver with a load must have parasitics from the sign-off run, or its net would count no wire
if {$signoff_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name]} {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || ![regexp {Found 0 partially} $annotation]} {
    error "clock report: [llength $loaded] loaded nets lack parasitics in $signoff_spef: [lrange $loaded 0 4]"
  }
}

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

# late arrivals from the clock pins, derates included, at every register and macro clock pin, and at
# the core clock mux output and the clock gates for the stages of the budget
set rows {}
set macro_pins {}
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
      lappend macro_pins [list [get_full_name $pin] $arrival]
    } else {
      dict lappend groups registers $arrival
    }
    dict lappend groups all $arrival
  }
  foreach kind {gates registers macros all} {
    set arrivals [lsort -real [dict get $groups $kind]]
    if {[llength $arrivals] == 0} {
      continue
    }
    lappend rows [list $clock $kind [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
set mux_arrival [get_property [get_pins u_clocks.u_core_mux/Y] arrival_max_rise]

# with the sign-off parasitics the figures alone are kept, for the session on the flow's parasitics
# to print beside its own
if {$signoff_spef ne ""} {
  set file [open $report_file w]
  puts $file [list spef $signoff_spef unannotated $unannotated rows $rows macro_pins $macro_pins mux $mux_arrival]
  close $file
  puts "clock report: figures on $signoff_spef written to $report_file"
  exit
}

set signoff {}
if {[info exists ::env(CLOCK_REPORT_SIGNOFF_FIGURES)] && $::env(CLOCK_REPORT_SIGNOFF_FIGURES) ne ""} {
  set file [open $::env(CLOCK_REPORT_SIGNOFF_FIGURES)]
  set signoff [read $file]
  close $file
  foreach row [dict get $signoff rows] {
    lassign $row clock kind count earliest latest
    set signoff_rows($clock,$kind) [list $count $earliest $latest]
  }
  foreach item [dict get $signoff macro_pins] {
    set signoff_macros([lindex $item 0]) [lindex $item 1]
  }

  # the same sinks on both sides, or the sign-off run read another layout
  foreach row $rows {
    lassign $row clock kind count
    if {![info exists signoff_rows($clock,$kind)] || [lindex $signoff_rows($clock,$kind) 0] != $count} {
      error "clock report: the sign-off parasitics give other $kind sinks of $clock"
    }
  }
  if {[llength [dict get $signoff rows]] != [llength $rows] || [array size signoff_macros] != [llength $macro_pins]} {
    error "clock report: the sign-off parasitics give other sinks"
  }
}

set report [open $report_file w]
puts $report $title
if {[dict size $signoff]} {
  puts $report "sign-off parasitics: [dict get $signoff spef], [dict get $signoff unannotated] drivers without parasitics, none with a load"
  puts $report [format "%-10s %-10s %6s %12s %12s %8s %20s %18s %16s" clock sinks count earliest_ps latest_ps skew_ps \
    signoff_earliest_ps signoff_latest_ps signoff_skew_ps]
} else {
  set note [expr {[info exists ::env(CLOCK_REPORT_SIGNOFF_NOTE)] ? $::env(CLOCK_REPORT_SIGNOFF_NOTE) : "no sign-off run was named"}]
  puts $report "sign-off parasitics: not available, $note"
  puts $report [format "%-10s %-10s %6s %12s %12s %8s" clock sinks count earliest_ps latest_ps skew_ps]
}
foreach row $rows {
  lassign $row clock kind count earliest latest
  set line [format "%-10s %-10s %6d %12.1f %12.1f %8.1f" $clock $kind $count $earliest $latest [expr {$latest - $earliest}]]
  if {[dict size $signoff]} {
    lassign $signoff_rows($clock,$kind) -> signoff_earliest signoff_latest
    append line [format " %20.1f %18.1f %16.1f" $signoff_earliest $signoff_latest [expr {$signoff_latest - $signoff_earliest}]]
  }
  puts $report $line
}
if {[dict size $signoff]} {
  puts $report "\nmacro clock pins, latest first, with the flow's and the sign-off parasitics"
} else {
  puts $report "\nmacro clock pins, latest first"
}
foreach item [lsort -real -decreasing -index 1 $macro_pins] {
  lassign $item pin arrival
  if {[dict size $signoff]} {
    puts $report [format "%8.1f %8.1f  %s" $arrival $signoff_macros($pin) $pin]
  } else {
    puts $report [format "%8.1f  %s" $arrival $pin]
  }
}
if {[dict size $signoff]} {
  puts $report [format "core clock mux output at %.1f ps, %.1f ps with the sign-off parasitics" $mux_arrival [dict get $signoff mux]]
} else {
  puts $report [format "core clock mux output at %.1f ps" $mux_arrival]
}
close $report
puts [read [open $report_file]]
