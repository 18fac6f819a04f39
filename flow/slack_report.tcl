# worst and total slack by clock, corner and check, then the setup misses by
# the units that launch and capture them
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return port
}

proc report_slack {file title} {
  set report [open $file w]
  puts $report $title
  puts $report [format "%-14s %-6s %-6s %10s %12s %10s" clock corner check wns_ps tns_ps failing]
  foreach corner [sta::corners] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach check {max min} {
        set paths [find_timing_paths -path_group $name -corner [$corner name] -path_delay $check \
          -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
        set wns 0.0
        set tns 0.0
        foreach path $paths {
          set slack [get_property $path slack]
          set tns [expr {$tns + $slack}]
          set wns [expr {min($wns, $slack)}]
        }
        puts $report [format "%-14s %-6s %-6s %10.1f %12.1f %10d" $name [$corner name] \
          [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns [llength $paths]]
      }
    }
  }

  # unit pairs of the setup misses at the slow corner
  array set count {}
  array set worst {}
  array set example {}
  set paths [find_timing_paths -corner slow -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set pair "[unit_of $start] [unit_of $end]"
    set slack [get_property $path slack]
    if {![info exists count($pair)]} {
      set count($pair) 0
      set worst($pair) $slack
      set example($pair) "[get_full_name $start] -> [get_full_name $end]"
    }
    incr count($pair)
    if {$slack < $worst($pair)} {
      set worst($pair) $slack
      set example($pair) "[get_full_name $start] -> [get_full_name $end]"
    }
  }
  puts $report "\nsetup misses at the slow corner by unit pair"
  puts $report [format "%-12s %-12s %9s %9s  %s" from to endpoints worst_ps "worst path"]
  set rows {}
  foreach pair [array names count] {
    lappend rows [list $pair $worst($pair)]
  }
  foreach row [lsort -real -index 1 $rows] {
    set pair [lindex $row 0]
    puts $report [format "%-12s %-12s %9d %9.1f  %s" {*}$pair $count($pair) $worst($pair) $example($pair)]
  }

  # threshold voltage share of the standard cells
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
  }
  puts $report [format "\n%d core cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  close $report
  puts [read [open $file]]
}
