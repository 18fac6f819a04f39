# core and scan clock trunks on M6 and M7

# the nets of the core clock tree above its clock gates that reach no register themselves and span at
# least 30 um are routed on the two upper signal layers, since M7 runs north and south only and the
# strip's long runs take M6, while the shorter nets below the gates keep the lower layers and their
# fewer vias
proc span_of {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

proc trunk_nets {net} {
  set trunk {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        set registers 1
      }
    }
    if {!$registers && [span_of $current] >= 30.0} {
      lappend trunk [$current getName]
    }
  }
  return $trunk
}

set root [[[ord::get_db_block] findInst u_clocks.u_core_mux] findITerm Y]
set trunk [trunk_nets [$root getNet]]

# the scan clock's run from the west pin to the centre too
foreach name $::scan_clock_nets {
  if {[span_of [[ord::get_db_block] findNet $name]] >= 30.0} {
    lappend trunk $name
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk]
puts "clock trunk: [llength $trunk] nets of the core and scan clocks on M6 and M7"
