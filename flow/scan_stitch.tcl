# first global placement
set block [ord::get_db_block]
set db [ord::get_db]

# the stock step places nothing once every pin is fixed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# clock domain by the clock mux at the root
array set ::clock_roots {
  u_clocks.u_core_mux core
  u_clocks.u_mac_mux mac
  u_clocks.u_fab_mux fab
  u_clocks.u_apb_mux apb
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [string map {\\ {}} [$driver getName]]
    if {[info exists ::clock_roots($path)]} {
      return $::clock_roots($path)
    }
    set master [[$driver getMaster] getName]
    if {[string match {ICG*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock of [$inst getName] comes from no clock mux"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# bands of ten rows, taken west to east and back
proc snake_order {flops} {
  set band [expr {10 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# stripes of equal length, west to east
proc split_chains {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [centre $flop] 0] $flop]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [snake_order [lrange $by_x $first $last]]
  }
  return $chains
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# dead logic behind a net that nothing reads
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

# scan flops by domain
array set domain_flops {core {} mac {} fab {} apb {}}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    lappend domain_flops([clock_domain $inst]) $inst
  }
}

set chains [split_chains $domain_flops(core) 13]
foreach domain {mac fab apb} {
  if {[llength $domain_flops($domain)] == 0} {
    error "no scan flop in the $domain domain"
  }
  lappend chains [snake_order $domain_flops($domain)]
}

# no chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [string match {*sync_stage0*} [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set flop [lindex $chain $last]
  lappend ordered [concat [lreplace $chain $last $last] [list $flop]]
}
set chains $ordered

# stitching
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "scan_chain${index}_$position"]
    incr position
  }

  # the RTL ties scan_out low, so the tie and its buffer go
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead_logic $tied
  }
  $scan_out connect $net
  puts "scan chain $index: [llength $chain] flops, [clock_domain [lindex $chain 0]] domain"
  incr index
}
