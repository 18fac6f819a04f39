# clock cells beside their clock pins
set block [ord::get_db_block]
set db [ord::get_db]

# clock path cells in SLVT

# the rtl instantiates the clock muxes and clock gates in RVT, and these take the faster flavour of
# the same cell, the gates at twice the drive so that each leads its own part of the tree
set swaps {
  {u_clocks.u_*_mux} {_ASAP7_75t_R$} {_ASAP7_75t_SL}
  {*} {^ICGx1_ASAP7_75t_R$} {ICGx2_ASAP7_75t_SL}
}
set swapped 0
foreach inst [$block getInsts] {
  foreach {pattern from to} $swaps {
    set master_name [[$inst getMaster] getName]
    if {[string match $pattern [$inst getName]] && [regexp $from $master_name]} {
      set twin [$db findMaster [regsub $from $master_name $to]]
      if {$twin eq "NULL"} {
        error "no SLVT twin for $master_name"
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch $kept
      incr swapped
    }
  }
}
puts "clock cells: $swapped clock muxes and clock gates in SLVT"

set groups {
  {core_pll_clk serdes_clk} {u_clocks.u_core_mux u_clocks.u_pll_* u_clocks.u_serdes_* u_clocks.u_test_mode_inv u_clocks.u_core_reset_sync?}
  {mac_clk} {u_clocks.u_mac_mux u_clocks.u_mac_reset_sync.*}
  {fab_clk} {u_clocks.u_fab_mux u_clocks.u_fab_reset_sync.*}
  {apb_clk} {u_clocks.u_apb_mux u_clocks.u_apb_reset_sync.*}
}

# target two microns inside the core
proc pin_target {ports} {
  set core [[ord::get_db_block] getCoreArea]
  set x 0
  set y 0
  foreach port $ports {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set inset [ord::microns_to_dbu 2.0]
  set x [expr {min(max($x / [llength $ports], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y / [llength $ports], [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

# nearest free site
proc free_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach [ord::microns_to_dbu 20.0]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set column [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set column [expr {[$box xMin] + ($column - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$column + $sign * $step * $site}]
        if {$left >= [$box xMin] && $left + $width <= [$box xMax]} {
          set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y)}]
          lappend candidates [list $distance $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  set near {}
  foreach other [[ord::get_db_block] getInsts] {
    set box [$other getBBox]
    if {[$other isPlaced] && [$box xMax] > $x - 2 * $reach && [$box xMin] < $x + 2 * $reach
        && [$box yMax] > $y - 2 * $reach && [$box yMin] < $y + 2 * $reach} {
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x0 y0 orientation
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    set free 1
    foreach box $near {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x0 $y0 $orientation]
    }
  }
  error "no free site near the clock pins for [$inst getName]"
}

foreach {ports patterns} $groups {
  lassign [pin_target $ports] x y
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] getType] eq "CORE" && ![string match {TIE*} [[$inst getMaster] getName]]} {
        lassign [free_site $inst $x $y] left bottom orientation
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no clock cell matches $patterns"
  }
  puts "clock cells: $count placed beside $ports"
}
