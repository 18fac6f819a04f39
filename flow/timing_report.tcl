# timing of one mode at one corner on the final database

# one corner a session, since generated clocks mix the latencies of several
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

# parasitics before the constraints, in the order of sign-off, since the port budgets choose their
# reference registers from the clock arrivals
set spef $::env(TIMING_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# an unannotated driver is allowed only where its net has no load, such as an unused macro output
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
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "timing report: no pin $name"
  }
  set net [get_nets -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net -filter "direction == input"]] + [llength [get_ports -of_objects $net]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] || ![regexp {Found 0 partially} $annotation]} {
  error "timing report: [llength $loaded] loaded nets lack parasitics in $spef: [lrange $loaded 0 4]"
}

set report [open $::env(TIMING_REPORT_FILE) w]
puts $report "timing report: mode $mode, $corner corner"
puts $report "database: $::env(TIMING_ODB)"
puts $report "constraints: $::env(TIMING_SDC)"
puts $report "libraries: [join [lmap lib $libraries {file tail $lib}] {, }]"
puts $report "parasitics: $spef ($::env(TIMING_SPEF_SOURCE)), $unannotated drivers without parasitics, none with a load"
puts $report "estimate: paths through SRAM macros (fakeram*, fakeregfile*) are marked estimate, because the macros have typical Liberty views only"
puts $report "units: ps, fF"

# the derates, uncertainty, clocks and case analysis as the timer holds them
set written $::env(OBJECTS_DIR)/timing_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] \n]
close $file
puts $report "\n== constraints in force"
foreach line $lines {
  if {[regexp {^(set_timing_derate|set_clock_uncertainty|create_clock|create_generated_clock|set_case_analysis) } $line]} {
    puts $report $line
  }
}

# port budgets count from the clock arrival at these registers, which the constraints chose in this
# session. The sign-off helper picks them in another way under OpenROAD, so sign-off can time the
# ports against other registers and give their paths a few ps more or less
puts $report "\n== port reference registers"
puts $report [format "%-10s %s" clock register]
set references {}
foreach line $lines {
  if {[regexp {get_clocks \{([^\}]*)\}.*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
dict for {clock pin} $references {
  puts $report [format "%-10s %s" $clock $pin]
}

# a path is an estimate when one of its pins is on an SRAM macro
proc sram_on_path {end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      set instance [get_property $pin instance]
      if {[string match {fake*} [get_property $instance ref_name]]} {
        return [get_full_name $instance]
      }
    }
  }
  return ""
}

proc path_text {end} {
  set text "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  set macro [sram_on_path $end]
  if {$macro ne ""} {
    append text " estimate ($macro)"
  }
  return $text
}

# the paths of one selection as a table, then in full as the timer prints them; a selection that
# finds no path fails
proc report_paths {title args} {
  puts $::report "\n== $title"
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if {[llength $ends] == 0} {
    error "timing report: no path for $title"
  }
  puts $::report [format "%-4s %10s  %s" rank slack path]
  set rank 0
  foreach end $ends {
    puts $::report [format "%-4d %10.2f  %s" [incr rank] [get_property $end slack] [path_text $end]]
  }
  puts $::report ""
  sta::redirect_string_begin
  report_checks {*}$args -sort_by_slack -format full -digits 2 -fields {slew cap fanout}
  puts $::report [sta::redirect_string_end]
}

# worst slack by kind of check, and by path group; the block has fewer than 400 output ports, so
# 400 paths a group reach its worst register endpoint
foreach {delay check} {max setup min hold} {
  set outputs [find_timing_paths -to [all_outputs] -path_delay $delay -sort_by_slack]
  if {[llength $outputs]} {
    set worst(output_$check) [lindex $outputs 0]
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 400 -sort_by_slack] {
    set kind [$end check_role]
    if {$kind ni {recovery removal}} {
      set kind $check
    }
    if {![info exists worst($kind)] && ![[get_property $end endpoint] is_top_level_port]} {
      set worst($kind) $end
    }
    set group [string map {" " _} [$end path_group_name]]
    if {![info exists group_worst($delay,$group)]} {
      set group_worst($delay,$group) $end
    }
  }
  foreach key [array names group_worst $delay,*] {
    set failing($key) 0
    set negative($key) 0.0
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -slack_max 0] {
    set key $delay,[string map {" " _} [$end path_group_name]]
    incr failing($key)
    set negative($key) [expr {$negative($key) + [get_property $end slack]}]
  }
}
puts $report "\n== worst slack by kind"
puts $report [format "%-13s %10s  %s" kind slack path]
foreach kind {setup output_setup recovery hold output_hold removal} {
  if {[info exists worst($kind)]} {
    puts $report [format "%-13s %10.2f  %s" $kind [get_property $worst($kind) slack] [path_text $worst($kind)]]
  } else {
    puts $report [format "%-13s %10s  %s" $kind none "no check of this kind in this mode"]
  }
}
foreach {delay check} {max setup min hold} {
  puts $report "\n== $check by path group"
  puts $report [format "%-16s %10s %10s %8s  %s" group worst tns failing "worst path"]
  foreach key [lsort [array names group_worst $delay,*]] {
    set group [lindex [split $key ,] 1]
    set end $group_worst($key)
    puts $report [format "%-16s %10.2f %10.2f %8d  %s" $group [get_property $end slack] $negative($key) \
      $failing($key) [path_text $end]]
  }
}

# worst paths of every group
foreach group [lsort [sta::path_group_names]] {
  foreach {delay check} {max setup min hold} {
    if {[info exists group_worst($delay,[string map {" " _} $group])]} {
      report_paths "$check paths of group [string map {" " _} $group]" -path_delay $delay -path_group [list $group] \
        -group_path_count 3
    }
  }
}

# interfaces at their own clocks
set interfaces [expr {$mode eq "shift" ? {scan scan_*} : {rx0 rx0_* rx1 rx1_* axi axi_* apb apb_p*}}]
foreach {interface pattern} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction" $pattern]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      report_paths "interface $interface ${direction}s $check" $side $ports -path_delay $delay -group_path_count 3
    }
  }
}

# core clock mux enables, against the falling edge of their own clock
foreach pin {u_clocks.u_core_mux/A2 u_clocks.u_core_mux/B2} {
  set value [sta::pin_sim_logic_value [get_pins $pin]]
  foreach {delay check} {max setup min hold} {
    if {$value in {0 1}} {
      puts $report "\n== core clock mux enable $pin $check\nnone: the enable is held at $value in this mode"
    } else {
      report_paths "core clock mux enable $pin $check" -to [get_pins $pin] -path_delay $delay
    }
  }
}

# insertion delay and skew as the specification measures them: the late arrival from the clock pin
# at every register and macro clock pin, derates included
puts $report "\n== clock insertion and skew"
puts $report [format "%-10s %6s %10s %10s %8s" clock sinks earliest latest skew]
foreach clock {core_clk fab_clk scan_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts $report [format "%-10s %s" $clock "not defined in this mode"]
    continue
  }
  set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]]
  puts $report [format "%-10s %6d %10.2f %10.2f %8.2f" $clock [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
set clocks [get_clocks -quiet {core_clk fab_clk scan_clk}]
sta::redirect_string_begin
report_clock_latency -clocks $clocks -digits 2
report_clock_skew -setup -clocks $clocks -digits 2
report_clock_skew -hold -clocks $clocks -digits 2
puts $report "\n[sta::redirect_string_end]"

# slew, capacitance and fanout, with the largest fanouts since no limit is set for them
puts $report "\n== slew, capacitance and fanout"
puts $report "violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
set fanouts {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  lappend fanouts [list [$net getName] $loads]
}
foreach item [lrange [lsort -integer -decreasing -index 1 $fanouts] 0 4] {
  puts $report [format "fanout %6d  %s" [lindex $item 1] [lindex $item 0]]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 -digits 2
report_check_types -min_pulse_width -min_period -digits 2
puts $report [sta::redirect_string_end]
close $report
puts "timing report: $::env(TIMING_REPORT_FILE) written"
