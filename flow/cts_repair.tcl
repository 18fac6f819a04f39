source [file join [file dirname [info script]] slack_report.tcl]

# domain trees in step for shift

# in shift every scan flop takes scan_clk through the mux and tree of its own domain, and the ports
# are timed from the mean arrival of scan_clk, so each tree is delayed at its root until the mean
# arrival at its registers matches the latest domain's. While the trees are measured, a clock on the
# scan clock pin with test_mode held high stands in for the shift constraints, and the generated core
# clock goes until the constraints are read again
proc clock_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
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

# a sample of each domain's registers, every fifth one, enough for the mean
array set domain_pins {}
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [incr index] % 5} {
    continue
  }
  set root [clock_root $inst CLK]
  if {$root ne ""} {
    lappend domain_pins($root) [get_pins "[$inst getName]/CLK"]
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

delete_generated_clock [get_clocks core_clk]
set_case_analysis 1 [get_ports test_mode]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
estimate_parasitics -placement

set target 0.0
foreach root [array names domain_pins] {
  set target [expr {max($target, [mean_arrival $domain_pins($root)])}]
}
foreach root [lsort [array names domain_pins]] {
  set root_pin [[[ord::get_db_block] findInst $root] findITerm Y]
  set before [mean_arrival $domain_pins($root)]
  set arrival $before
  set added 0
  while {$added < 40} {
    set loads {}
    foreach iterm [[$root_pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads -load_pins_on_diff_nets \
      -location [lmap value [[$root_pin getInst] getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name shift_balance -net_name shift_balance]
    estimate_parasitics -placement
    set next [mean_arrival $domain_pins($root)]
    incr added

    # the last buffer stays only if it brings the tree nearer the latest one
    if {abs($target - $next) >= abs($target - $arrival)} {
      remove_buffers [list [get_full_name $buffer]]
      estimate_parasitics -placement
      incr added -1
      break
    }
    set arrival $next
  }
  puts [format "clock trees: %s in shift from %.1f to %.1f ps with %d buffers at its root, latest %.1f ps" \
    $root $before [mean_arrival $domain_pins($root)] $added $target]
}
delete_clock [get_clocks shift_balance]
unset_case_analysis [get_ports test_mode]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {shift_balance*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# trunk layers
source $::env(CLOCK_TRUNK_TCL)

# constraints again, the tree standing
# port budgets count from the mean arrival at the registers, which the constraints take from the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $::env(REPORTS_DIR)/4_slack_tree.rpt "clock trees built, before repair"

# repair after the tree, setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_slack $::env(REPORTS_DIR)/4_slack_repaired.rpt "clock trees built, after repair"
