# earlier clocks at the registers that launch the last late paths of a routed design

# the worst paths of the speed grade's routed layouts (runs 42 to 50) run from u_writer1's segment
# read pointer to its job registers, about 300 um west; the change stage's repair ended 2.1 ps short
# there. The registers that launch paths short of the margin, with setup slack at their data inputs
# and hold slack on the paths that they launch to spare, take their clock from a buffer of their own
# on the net above their leaf buffer: a weaker buffer with a few loads comes earlier than the leaf
# buffer with its twenty, but not by the leaf buffer's whole delay. Taking the clock from above the
# leaf buffer alone (run 50) brought the read pointer's registers 37.8 ps earlier, to 292.4 ps, and
# the core clock's skew to 77.2 ps against its limit of 60 ps; delaying the capturing registers
# instead (run 49) made them the latest, 389.5 ps against the insertion limit of 380 ps

source [file join [file dirname [info script]] routed_edits.tcl]

# the clock pins that qualify, each with the net above its leaf buffer; each register is printed
proc early_clock_registers {setup_margin capture_least hold_least} {
  set block [ord::get_db_block]
  set moves {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 10] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set name [get_full_name [get_property $start instance]]
    if {[lsearch -exact $seen $name] >= 0} {
      continue
    }
    lappend seen $name
    set inst [$block findInst $name]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set capture 1e9
    foreach input [get_pins -quiet "$name/D $name/SI"] {
      set capture [expr {min($capture, [get_property $input slack_max])}]
    }
    set hold 1e9
    foreach output [get_pins -quiet "$name/Q $name/QN"] {
      set hold [expr {min($hold, [get_property $output slack_min])}]
    }

    # the leaf buffer that drives the clock pin, and the clock net at its input
    set clock [$inst findITerm CLK]
    set leaf ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match {BUF*} [[$leaf getMaster] getName]]} {
      puts "early clocks: $name has no leaf buffer and stays"
      continue
    }
    set above [[$leaf findITerm A] getNet]
    if {$capture < $capture_least || $hold < $hold_least} {
      puts [format "early clocks: %s stays (capture %.1f, hold %.1f)" $name $capture $hold]
      continue
    }
    puts [format "early clocks: %s from %s to %s (capture %.1f, hold %.1f)" $name [[$clock getNet] getName] \
      [$above getName] $capture $hold]
    lappend moves [list $clock $above]
  }
  return $moves
}

# the qualifying registers of each leaf take their clock through one new buffer from the net above
# their leaf buffer, and the nets concerned are routed again; returns the count of registers moved
proc early_clock_moves {buffer setup_margin capture_least hold_least} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set groups [dict create]
  foreach move [early_clock_registers $setup_margin $capture_least $hold_least] {
    lassign $move clock above
    dict lappend groups [list [[$clock getNet] getName] [$above getName]] $clock
  }
  set nets {}
  set buffers {}
  set moved 0
  dict for {key clocks} $groups {
    lassign $key leaf_name above_name
    set leaf [$block findNet $leaf_name]
    set above [$block findNet $above_name]
    set pins {}
    set x 0
    set y 0
    foreach clock $clocks {
      set inst [$clock getInst]
      lappend pins [get_pins "[$inst getName]/[[$clock getMTerm] getName]"]
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $clocks]}]] [ord::dbu_to_microns [expr {$y / [llength $clocks]}]]]
    set inserted [insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
      -buffer_name early_clock -net_name early_clock]
    set inst [$block findInst [get_full_name $inserted]]
    set input [$inst findITerm A]
    $input disconnect
    $input connect $above
    $inst setDoNotTouch 1
    lappend buffers $inst
    lappend nets $leaf $above [[$inst findITerm Y] getNet]
    incr moved [llength $clocks]
    puts "early clocks: [$inst getName] on $above_name for [llength $clocks] registers of $leaf_name"
  }
  if {[llength $buffers] > 0} {
    routed_edit_place $buffers
  }
  routed_edit_route $nets
  puts "early clocks: $moved registers take their clock through [llength $buffers] buffers above their leaves"
  return $moved
}
