# hand-off views of the final layout: LEF abstract, netlist, parasitics once, and the Liberty timing
# model of one mode at one corner, since a session with several corners loaded gives the fast model
# the slow corner's clock-to-output delays
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set corner_libs [dict create slow $::env(SLOW_LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# worst slack of every path group in ps, the clocks, and the timer's own constraint checks
proc timing_summary {file} {
  set summary [open $file w]
  foreach {check delay} {setup max hold min} {
    foreach group [lsort [sta::path_group_names]] {
      set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
      if {[llength $ends]} {
        puts $summary "$check [string map {" " _} $group] [get_property [lindex $ends 0] slack]"
      }
    }
  }

  # a generated clock has its period once the timer has run
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $summary "clock $clock period [get_property [get_clocks $clock] period]"
  }
  sta::redirect_string_begin
  check_setup -verbose
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string trim $line] ne ""} {
      puts $summary "check_setup [string trim $line]"
    }
  }
  close $summary
}

# a line that ends in a number is a figure, any other line stands for itself
proc read_summary {file} {
  set figures {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[regexp {^(.*\S)\s+(-?[0-9.]+(e[-+]?[0-9]+)?)$} $line -> key value]} {
      dict set figures $key $value
    } else {
      dict set figures $line ""
    }
  }
  close $handle
  return $figures
}

if {$step eq "views"} {
  read_db $::env(HANDOFF_ODB)
  set design [[ord::get_db_block] getName]

  # the block's own constraints in full, with the clocks propagated through the routed trees
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # the constraints give each input the driving cell of the specification's port budget, which the
  # model would count into every arc from that input; the chip's own drivers take its place
  set_drive 0 [all_inputs]

  # the main mode writes the parasitics, and every functional mode a timing model of its own
  set mode $::env(HANDOFF_MODE)
  set main [expr {$mode eq "full"}]
  if {$main} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$design.$corner.spef
  }
  read_spef $out/$design.$corner.spef
  set model [expr {$main ? "$design.$corner.lib" : "$design.$mode.$corner.lib"}]
  write_timing_model -library_name [string map {. _} [file rootname $model]] -cell_name $design $out/$model

  # fillers, decaps and taps have no signal pin, and a timer would take them for black boxes
  if {$main && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
      if {[lsearch -exact [lmap term [$master getMTerms] {$term getSigType}] SIGNAL] < 0} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells $physical $out/$design.v
  }
  puts "hand-off: $mode $corner views of $design written to $out"
} else {
  # one mode's flat constraints at one corner, written or checked on the views alone
  set mode $::env(HANDOFF_MODE)
  set design $::env(DESIGN_NAME)
  set sdc $out/vrx_$mode.$corner.sdc

  # the sign-off helper leaves macros out of the mean arrival, and finds them in the database
  if {$step eq "write"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
  }
  read_verilog $out/$design.v
  link_design $design
  read_spef $out/$design.$corner.spef
}

if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  timing_summary $::env(HANDOFF_REFERENCE)
  set written $::env(OBJECTS_DIR)/handoff_${mode}_$corner.sdc
  write_sdc -no_timestamp $written

  # a port budget counts from its clock's arrival at the reference register that the mode's
  # constraints chose. The number taken is that register's late arrival for an input's -max and an
  # output's -min, and its early one otherwise, as the timer applies a reference pin
  set source [open $written]
  set lines [split [read $source] \n]
  close $source
  set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports \{([^\}]*)\}\])$}
  set outputs {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match {*-reference_pin*} $line]} {
      continue
    }
    if {![regexp $pattern $line -> command direction delay options pin objects port]} {
      error "hand-off: cannot resolve $line"
    }
    set side [expr {[string match {* -max *} " $options "] ? "max" : "min"}]
    set late [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set budget($index) [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set resolved($index) [list $command "$options $objects"]
    if {$direction eq "output"} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$end ne ""} {
        regexp {get_clocks \{([^\}]*)\}} $options -> clock
        lappend outputs [list $index $port $clock $side [$end data_required_time]]
      }
    }
  }

  # the timer also credits an output path with the clock path that its launching register shares
  # with the reference register, which a number cannot follow. Each output delay is set to its
  # number here, and moved by what its worst path's required time still differs, so that every
  # port keeps its worst slack, or loses some where another launching register shares more of the
  # clock path
  foreach output $outputs {
    lassign $output index port clock side
    set_output_delay $budget($index) -clock [get_clocks $clock] -$side [get_ports $port]
  }
  foreach output $outputs {
    lassign $output index port clock side required
    set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
    set budget($index) [expr {$budget($index) + [sta::time_sta_ui [expr {[$end data_required_time] - $required}]]}]
  }

  set flat [open $sdc w]
  puts $flat "# mode $mode at the $corner corner, from [file tail $::env(HANDOFF_SDC)] on the hand-off views, written by flow/handoff.tcl"
  puts $flat "# port delays count from the ideal clock edge and include this corner's clock arrival at the block's registers"
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[info exists resolved($index)]} {
      lassign $resolved($index) command rest
      puts $flat "$command [format %.4f $budget($index)] $rest"
    } else {
      puts $flat [lindex $lines $index]
    }
  }
  close $flat
  puts "hand-off: $sdc written"
}

if {$step eq "check"} {
  # the flat constraints must stand alone, so a line that sources, reads or opens a file fails, as
  # does a reference pin or any warning while they are read
  set failures {}
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {(^|\[)\s*(source|read_\w+|open|exec|load|include)\s} $line]} {
      lappend failures "names a file: [string trim $line]"
    }
    if {[string match {*-reference_pin*} $line]} {
      lappend failures "keeps a reference pin: [string trim $line]"
    }
  }
  close $file
  sta::redirect_string_begin
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "does not read: $message"
  }
  set warnings {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend warnings [string trim $line]
    }
  }

  # the same figures as the mode's own constraints gave, to the timer's float precision, and the
  # same lines from its constraint checks
  timing_summary $::env(HANDOFF_SUMMARY)
  set expected [read_summary $::env(HANDOFF_REFERENCE)]
  set found [read_summary $::env(HANDOFF_SUMMARY)]
  set keys [lsort -unique [concat [dict keys $expected] [dict keys $found]]]
  foreach key [concat [lsearch -all -inline -not $keys {check_setup *}] [lsearch -all -inline $keys {check_setup *}]] {
    if {![dict exists $found $key]} {
      lappend failures "missing: $key [dict get $expected $key]"
    } elseif {![dict exists $expected $key]} {
      lappend failures "new: $key [dict get $found $key]"
    } else {
      set want [dict get $expected $key]
      set have [dict get $found $key]
      if {$want eq "" || $have eq "" ? $want ne $have : abs($have - $want) > 0.01} {
        lappend failures "differs: $key $have, $want with the mode's own constraints"
      }
    }
  }

  # the first few failures, as one lost clock or port brings hundreds of warnings
  set failures [concat $failures $warnings]
  foreach failure [lrange $failures 0 19] {
    puts "hand-off: FAIL [file tail $sdc] $failure"
  }
  if {[llength $failures] > 20} {
    puts "hand-off: FAIL [file tail $sdc] and [expr {[llength $failures] - 20}] more"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "hand-off: PASS [file tail $sdc] reads alone and gives the figures of [file tail $::env(HANDOFF_SDC)] ([dict size $expected] lines)"
}
