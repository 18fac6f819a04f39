# new registers on the released trees
# a new flop gets the leaf net of the nearest released flop whose clock, or scan enable, comes from the
# same net, so that the trees keep their shape and the flop sees a leaf's latency and slew
proc eco_sinks {net pin_name} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $pin_name && [regexp {^(SDF|DFF)} $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# every net below a root through buffers, the root included
proc eco_tree_nets {root} {
  set nets [list $root]
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# the net above a chain of buffers
proc eco_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|CKBUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco leaves: buffer chain above [$net getName] longer than 64"
}

# latest late arrival among the flops on each leaf net of a clock, at the current scene
proc eco_leaf_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $arrivals $net] || $arrival > [dict get $arrivals $net]} {
      dict set arrivals $net $arrival
    }
  }
  return $arrivals
}

# each sink adds to the latency of its leaf, and core_clk insertion has little margin, so a new flop
# goes on the leaf of its clock, with sinks within reach of it, that costs least: its latest arrival,
# 1 ps for each 2 um of wire to the flop and 1.5 ps for each new flop that it already took, at most
# three; a leaf whose arrival is not known (a scan enable leaf) is taken by distance and load alone
proc eco_hang_on_leaves {new_flops pin_name arrivals {reach 10000} {per_leaf 3}} {
  set moved 0
  set added {}
  foreach inst $new_flops {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco leaves: [$inst getName]/$pin_name is not connected"
    }
    lassign [$inst getLocation] x y
    set choices {}
    foreach candidate [eco_tree_nets [eco_tree_root $net]] {
      set sinks [eco_sinks $candidate $pin_name]
      set nearest 1e30
      foreach sink $sinks {
        set other [$sink getInst]
        if {$other eq $inst || [lsearch -exact $new_flops $other] >= 0} continue
        lassign [$other getLocation] other_x other_y
        set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
      }
      if {$nearest == 1e30} continue
      set taken [expr {[dict exists $added $candidate] ? [dict get $added $candidate] : 0}]
      set name [$candidate getName]
      set arrival [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : 0.0}]
      lappend choices [list $candidate $nearest [llength $sinks] $taken $arrival]
    }
    if {![llength $choices]} {
      error "eco leaves: no released flop shares [$net getName] with [$inst getName]/$pin_name"
    }
    set near [lmap choice $choices {
      if {[lindex $choice 1] > $reach || [lindex $choice 3] >= $per_leaf} continue
      set choice
    }]
    if {[llength $near]} {
      set costs [lmap choice $near {
        lassign $choice leaf distance sinks taken arrival
        list {*}$choice [expr {$arrival + $distance / 2000.0 + 1.5 * $taken}]
      }]
      set best [lindex [lsort -real -index 5 $costs] 0]
    } else {
      set best [lindex [lsort -real -index 1 [lmap choice $choices {
        if {[lindex $choice 3] >= $per_leaf} continue
        set choice
      }]] 0]
    }
    if {$best eq ""} {
      error "eco leaves: no leaf of [$net getName] has room for [$inst getName]/$pin_name"
    }
    lassign $best leaf distance sinks taken arrival
    dict incr added $leaf

    # the scan enable tree is dont_touch for repair, and opens only for this connection
    if {$leaf ne $net} {
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf
      $leaf setDoNotTouch $kept
      incr moved
    }
    puts [format "eco leaves: %s/%s on %s, %d released sinks, latest at %.1f ps, %.1f um from the nearest" \
      [$inst getName] $pin_name [$leaf getName] $sinks $arrival [expr {$distance / 1000.0}]]
  }
  return $moved
}

# cells on the worst path to each endpoint that misses setup, in any scene
proc eco_failing_cells {} {
  set names {}
  foreach scene [get_scenes] {
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
                   -scene [get_name $scene]] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $names]
}
