# the routed design, one mode with both corners
read_db $::env(CI_ODB)
set block [ord::get_db_block]
set mode $::env(CI_MODE)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

set passed 0
set failed 0
set mode_name $mode
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $::mode_name $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $::mode_name $name: $detail"
  }
}

# pending misses, as keys with * for any text, of this level
set ci_level [expr {[info exists ::env(CI_LEVEL)] ? $::env(CI_LEVEL) : "vrx"}]
set pending {}
if {[file exists $::env(CI_PENDING)]} {
  set file [open $::env(CI_PENDING)]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match {#*} $key]} {
      lappend pending $key
    }
  }
  close $file
}

proc is_pending {check item} {
  foreach key $::pending {
    set parts [split $key :]
    if {![string match [lindex $parts 0] $::ci_level] || [lindex $parts 1] ne $check} {
      continue
    }
    if {[llength $parts] == 2 || [string match [lindex $parts 2] $item]} {
      return 1
    }
  }
  return 0
}

# constraints that match nothing
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CI_SDC)} message]
set sdc_log [sta::redirect_string_end]
set unmatched {}
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend unmatched [string trim $line]
  }
}
check sdc_matches [expr {!$sdc_error && [llength $unmatched] == 0}] \
  "$::env(CI_SDC): [llength $unmatched] objects or exceptions that match nothing [lrange $unmatched 0 2] $message"

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set extracted [expr {![catch {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/ci_check_$mode.spef
  read_spef $::env(OBJECTS_DIR)/ci_check_$mode.spef
} message]}]
check parasitics $extracted [expr {$extracted ? "extracted" : "extraction failed: $message"}]

# unconstrained endpoints

# the timer also lists endpoints that a set_max_delay alone times, from inputs that have no clock,
# and these count as constrained, as they do at sign-off
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set listed {}
foreach line [split $setup_log \n] {
  if {[string match {  *} $line]} {
    lappend listed [string trim $line]
  }
}
set unconstrained {}
foreach name $listed {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1 || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
check constrained [expr {[llength $unconstrained] == 0}] \
  "[llength $listed] endpoints listed by the timer, [llength $unconstrained] of them with no timed path [lrange $unconstrained 0 2]"

# slack, each check at each corner, against the pending list; an own row LEVEL/flow-slack/ITEM lists a
# miss of the flow's extraction alone, which the sign-off command's parasitics meet
proc is_flow_pending {item} {
  foreach key $::pending {
    if {[string match $key "$::ci_level/flow-slack/$item"]} {
      return 1
    }
  }
  return 0
}

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set slack 0.0
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    set item $check/$mode/$corner
    set listed [expr {[is_pending slack $item] || [is_flow_pending $item]}]
    if {!$extracted} {
      check slack_$check\_$corner 0 "not timed without parasitics"
      continue
    }
    check slack_$check\_$corner [expr {$slack >= 0 || $listed}] \
      [format "worst negative %.1f ps%s" $slack [expr {$slack < 0 && $listed ? ", listed as pending" : ""}]]
    if {$slack < 0} {
      report_checks -corner $corner -path_delay $delay -group_path_count 1 -digits 1
    }
  }
}

# the layout's own checks run once, with the first mode
if {$mode eq [lindex [split $::env(CI_MODES)] 0]} {
  # macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "$name not fixed"
    } elseif {[$inst getOrient] ni {R0 MY}} {
      lappend bad "$name in [$inst getOrient]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name outside the core"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend bad "$name off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend bad "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  check macros [expr {[llength $macros] > 0 && [llength $bad] == 0}] "[llength $macros] macros, [llength $bad] illegal [lrange $bad 0 2]"

  # supplies
  set loose {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
      lappend loose "$name has no pins or no grid"
    }
  }
  check supplies [expr {$supply_pins > 0 && [llength $loose] == 0}] "$supply_pins supply pins, [llength $loose] unconnected [lrange $loose 0 2]"

  # routed nets
  set unrouted {}
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  check routed [expr {$signal_nets > 0 && [llength $unrouted] == 0}] "$signal_nets nets, [llength $unrouted] without wires [lrange $unrouted 0 2]"

  # the router's own report
  if {![file exists $::env(CI_DRC_REPORT)]} {
    check router_drc 0 "no router report $::env(CI_DRC_REPORT)"
  } else {
    set file [open $::env(CI_DRC_REPORT)]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    check router_drc [expr {$violations == 0 || [is_pending routing *]}] "$violations violations in the router's last report"
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
