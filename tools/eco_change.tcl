# engineering change of a functional patch on the released final database

# the released layout with its fillers out; every released cell is locked, so that only new and
# resized cells are placed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_released.odb 5_4_released.sdc
source $::env(ECO_HOOKS_DIR)/eco_leaves.tcl
source $::env(ECO_HOOKS_DIR)/eco_pin.tcl
set block [ord::get_db_block]

remove_fillers

# the released trees' leaf arrivals, extracted, at the slow corner of the released constraints
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set leaf_arrivals {}
foreach clock [all_clocks] {
  set leaf_arrivals [dict merge $leaf_arrivals [eco_leaf_arrivals $clock]]
}
puts "eco: [dict size $leaf_arrivals] clock leaves timed"

set released {}
set locked {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco: [dict size $released] released cells without the fillers, [llength $locked] of them locked"

# the netlist update keeps every cell whose signal is unchanged, and brings the gates of the changed
# signals from the new netlist; the session of incremental routing opens before it
follow_edits
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets with other pins"

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_cells $inst
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend new_flops $inst
    }
  }
}
puts "eco: [llength $new_cells] new cells, [llength $new_flops] of them flops"
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    eco_place_west_pin [$bterm getName]
  }
}

# the rows near the register block are full, so the new cells may go further than the legalizer's
# default reach; the new flops then take the leaves nearest to where they were placed
detailed_placement -max_displacement {60 10}
check_placement -verbose
puts "eco: [eco_hang_on_leaves $new_flops CLK $leaf_arrivals] clock pins moved to leaves"
puts "eco: [eco_hang_on_leaves $new_flops SE {}] scan enables moved to leaves"
set result [follow_edits -detailed]
puts "eco: routed after the netlist update: $result"

source $::env(ECO_MODES_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack_report "after the netlist update"

# slew, capacitance and fanout of the changed nets, then the setup of the changed paths, where the new
# logic loads released nets
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement -max_displacement {60 10}
check_placement -verbose
set result [follow_edits -detailed]
puts "eco: routed after the repair: $result"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack_report "after the repair"

# where the new logic still slows released paths, the released cells on them may be resized, and only
# those move if their new size needs it
set opened [eco_failing_cells]
set resized_here {}
foreach name $opened {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $opened] cells on failing paths may be resized"
if {[llength $opened]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

  # the cells that kept their size are locked again before the legalizer runs
  foreach name $opened {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $released $name]} continue
    if {[lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} {
      dict set resized_here $name 1
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {60 10}
  check_placement -verbose
  foreach name $opened {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $released $name]
        && [lindex [dict get $released $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $released $name] 1] ne [$inst getLocation]} {
      error "eco: $name moved without a new size"
    }
  }
  foreach name $opened {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $released $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set result [follow_edits -detailed]
  puts "eco: routed after resizing: $result"
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  eco_slack_report "after resizing"
}

# the routed repair of every mode, as in the release's change stage; the fillers come back before the
# last detailed routing
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_change_route_drc.rpt -verbose 1
set markers [finish_route]
puts "eco: $markers router markers left after mending"
drt::check_drc -output_file $::env(REPORTS_DIR)/5_5_eco_change_drc.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack_report "after the change"

# released cells as they were placed, and what the change did to them
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
set resized 0
set removed 0
foreach name [dict keys $released] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [dict get $released $name] master location
  if {$master ne [[$inst getMaster] getName] || [dict exists $resized_here $name]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    puts "eco: $name moved without a new size"
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $released] + $removed}]
puts "eco: released cells resized $resized, moved without a new size $moved, removed $removed; cells added $added, fillers included"
if {$moved > 0} {
  puts "eco: warning: $moved released cells moved without a new size, which the frozen check's exceptions must name"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_change.odb
