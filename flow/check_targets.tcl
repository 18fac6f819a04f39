# the database under test
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# targets
set utilization_target 62.0
set aspect_target 5.0
set placed_utilization_limit 75.0
set channel_least 5.0
set halo_least 1.0
set top_signal_layer M7
set supply_pin_layer M9
set core_chains 13
set domain_chains {mac fab apb}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# names as written, less the escapes of generate blocks
proc path_of {object} {
  return [string map {\\ {}} [$object getName]]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set mid [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2.0}]

# fillers are left out, since they only close the rows once routing begins
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# outline and utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
check die_aspect [expr {abs($aspect - $aspect_target) < 0.01}] [format "%.3f : 1, %.3f x %.3f um" $aspect [um [$die dx]] [um [$die dy]]]

set cell_property [odb::dbDoubleProperty_find $block outline_cell_area]
set macro_property [odb::dbDoubleProperty_find $block outline_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  check starting_utilization 0 "the database holds no synthesized areas"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  check starting_utilization [expr {abs($start - $utilization_target) < 0.5}] [format "%.2f%% of %.0f um2" $start $core_area]
}

set placed_area 0.0
set unplaced 0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + [um [$box dx]] * [um [$box dy]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed [expr {100.0 * $placed_area / $core_area}]
check placed_utilization [expr {$placed <= $placed_utilization_limit}] [format "%.1f%%, at most %.0f%%" $placed $placed_utilization_limit]
check all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# macro orientation
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[path_of $inst] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
check macro_orientation [expr {[llength $macros] == 46 && [llength $bad] == 0}] \
  "[llength $macros] macros, [llength $bad] not fixed in R0 or MY inside the core [lrange $bad 0 2]"

# macro keep-outs

# room on the pin side, which is the west edge in R0 and the east edge in MY
set halo_x [ord::microns_to_dbu $halo_least]
set halo_y [ord::microns_to_dbu $halo_least]
set intruders {}
set crowded {}
set macro_boxes {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x + 1}] [expr {$y0 - $halo_y + 1}] [expr {$x1 + $halo_x - 1}] [expr {$y1 + $halo_y - 1}]]
  lappend macro_boxes [list $inst $keepout]
}
foreach inst $cells {
  set box [box_of $inst]
  foreach item $macro_boxes {
    if {[overlap $box [lindex $item 1]]} {
      lappend intruders "[path_of $inst] at [path_of [lindex $item 0]]"
    }
  }
}
foreach row [$block getRows] {
  set box [box_of $row]
  foreach item $macro_boxes {
    if {[overlap $box [lindex $item 1]]} {
      lappend intruders "row [$row getName] at [path_of [lindex $item 0]]"
    }
  }
}
set halo_setting [expr {min($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]
check macro_keepouts [expr {[llength $intruders] == 0 && $halo_setting >= $halo_least}] \
  "row halo of $halo_setting um in the flow's settings, [llength $intruders] cells or rows within $halo_least um of a macro [lrange $intruders 0 2]"

foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set room [expr {[$box xMin] - [$core xMin]}]
  } else {
    set room [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    if {[$inst getOrient] eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    } elseif {[$inst getOrient] eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {[um $room] < $channel_least} {
    lappend crowded [format "%s %.2f um" [path_of $inst] [um $room]]
  }
}
check pin_channels [expr {[llength $crowded] == 0}] "[llength $crowded] macros with less than $channel_least um before their pins [lrange $crowded 0 2]"

# pins by edge
proc macro_span {pattern} {
  set lx {}
  set ux {}
  foreach inst $::macros {
    if {[string match $pattern [path_of $inst]]} {
      set box [$inst getBBox]
      if {$lx eq "" || [um [$box xMin]] < $lx} {
        set lx [um [$box xMin]]
      }
      if {$ux eq "" || [um [$box xMax]] > $ux} {
        set ux [um [$box xMax]]
      }
    }
  }
  return [list $lx $ux]
}

set pin_rules [list \
  {rx0_*} top [macro_span {u_ingest0.*}] \
  {rx1_*} top [macro_span {u_ingest1.*}] \
  {core_pll_clk serdes_clk mac_clk core_clk_sel} top [list [expr {$mid - 10}] [expr {$mid + 10}]] \
  {axi_*} bottom [list [expr {$mid - 55}] [expr {$mid + 55}]] \
  {fab_clk} bottom [list [expr {$mid - 5}] [expr {$mid + 5}]] \
  {apb_* irq rst_* scan_clk test_mode scan_en scan_in* scan_out*} left {}]

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
set unruled {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set rule ""
  foreach {patterns edge span} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $span]
      }
    }
  }
  if {$rule eq ""} {
    lappend unruled $name
    continue
  }
  lassign $rule edge span
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    switch $edge {
      top {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      left {set on_edge [expr {[$box xMin] == [$die xMin]}]}
    }
    set in_span [expr {$span eq "" || ($x >= [lindex $span 0] && $x <= [lindex $span 1])}]
    set layer_ok 1
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set layer_ok 0
      }
    }
    if {!$on_edge || !$in_span || !$layer_ok} {
      lappend misplaced [format "%s at x %.2f" $name $x]
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0 && [llength $unruled] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins, [llength $misplaced] off their edge, span or layers [lrange $misplaced 0 2], [llength $unruled] without a rule [lrange $unruled 0 2]"

# supply pins and routing layers
set supply_pins 0
set bad_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        incr supply_pins
        if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
          lappend bad_supply "[$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}
check supply_pins [expr {$supply_pins > 0 && [llength $bad_supply] == 0}] "$supply_pins pin shapes, [llength $bad_supply] off $supply_pin_layer [lrange $bad_supply 0 2]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
check routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer && $high_wires == 0}] \
  "signals up to $::env(MAX_ROUTING_LAYER) in the flow's settings, $high_wires signal wire shapes above $top_signal_layer"

# scan chains
array set roots {
  u_clocks.u_core_mux core
  u_clocks.u_mac_mux mac
  u_clocks.u_fab_mux fab
  u_clocks.u_apb_mux apb
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc domain_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    if {[info exists ::roots([path_of $driver])]} {
      return $::roots([path_of $driver])
    }
    set master [[$driver getMaster] getName]
    if {[string match {ICG*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_loads {start} {
  set flops {}
  set ports {}
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
foreach inst $cells {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
array set chained {}
set chain_faults {}
set chain_domains {}
for {set index 0} {$index < $core_chains + [llength $domain_chains]} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no scan input"
    continue
  }
  set expected [expr {$index < $core_chains ? "core" : [lindex $domain_chains [expr {$index - $core_chains}]]}]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set domains {}
  while 1 {
    lassign [scan_loads $net] flops ports
    if {"scan_out\[$index\]" in $ports && [llength $flops] == 0} {
      break
    }
    if {[llength $flops] != 1 || [llength $ports] > 0} {
      lappend chain_faults "chain $index reaches [llength $flops] flops and ports {$ports} after $length flops"
      break
    }
    set next [lindex $flops 0]
    if {[info exists chained([$next getId])]} {
      lappend chain_faults "chain $index meets [path_of $next] again"
      break
    }
    set chained([$next getId]) $index
    set domain [domain_of $next]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index stops at [path_of $next]"
      break
    }
  }
  if {$domains ne [list $expected]} {
    lappend chain_faults "chain $index runs in domains {$domains}, not $expected"
  }
  if {$last ne "" && [string match {*sync_stage0*} [path_of $last]]} {
    lappend chain_faults "chain $index ends on [path_of $last]"
  }
  lappend chain_domains "$index:$expected:$length"
}
set unchained 0
foreach flop $scan_flops {
  if {![info exists chained([$flop getId])]} {
    incr unchained
  }
}

# the clock mux's select flops and the core reset synchronizer alone stay plain
set plain {}
foreach inst $cells {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [path_of $inst]
  }
}
set expected_plain {}
foreach side {pll serdes} {
  foreach stage {0 1} {
    lappend expected_plain u_clocks.u_${side}_select$stage
  }
}
foreach stage {0 1 2 3} {
  lappend expected_plain u_clocks.u_core_reset_sync$stage
}
if {[lsort $plain] ne [lsort $expected_plain]} {
  lappend chain_faults "plain flops [lrange [lsort $plain] 0 9]"
}
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $unchained outside the chains, [llength $plain] plain flops, [llength $chain_faults] faults [lrange $chain_faults 0 2]; $chain_domains"

# scan enable tree

# the repairs may rebuild the tree with inverters, so each enable pin must reach scan_en through
# buffers and an even number of inverters
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_faults 0
set enable_pins 0
set deepest 0
foreach flop $scan_flops {
  incr enable_pins
  set net [[$flop findITerm SE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      set net NULL
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  set deepest [expr {max($deepest, $depth)}]
  if {$net ne $scan_enable || $inversions % 2} {
    incr enable_faults
  }
}
set port_loads [llength [$scan_enable getITerms]]
check scan_enable_tree [expr {$enable_faults == 0 && $enable_pins > 0 && $port_loads <= 32}] \
  "$enable_pins enable pins, $enable_faults not reached from scan_en through buffers and inverter pairs, up to $deepest stages, $port_loads loads on the port"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
