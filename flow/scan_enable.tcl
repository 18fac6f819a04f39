# scan enable tree, on the final global placement
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clusters of at most 24 pins are formed by halving the longer side, with a
# buffer at the centre of each, level by level up to the port
proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# the flow puts a buffer at each input port before this placement, and the tree hangs below it
set scan_enable [$block findNet scan_en]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# the timing-driven placement has already buffered the enable, tree upon tree, so those buffers and
# inverter pairs go and every enable pin returns to the root net. Clock inverters count as inverters,
# since a CKINVDCx16 left in place behind a removed inverter gave half the scan flops of run 39 an
# inverted enable, and a pin behind an odd number of inverters stops the step
set old_buffers {}
set enable_pins {}
set queue [list $scan_enable 0]
while {[llength $queue] > 0} {
  lassign $queue net inverted
  set queue [lrange $queue 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master]}]
    } elseif {$inverted} {
      error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] lies behind an odd number of inverters"
    } else {
      lappend enable_pins $iterm
    }
  }
}
set old_nets {}
foreach inst $old_buffers {
  lappend old_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable tree: [llength $old_buffers] buffers of the placement removed, [llength $enable_pins] enable pins"

# the leaves drive 24 enable pins close by; a buffer above them drives the buffers of a wider stretch
# of the strip, up to half of it at the top, where a BUFx4 left 333 ps of slew against the
# library's 320 ps (run 28), so the upper levels take a BUFx12f
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_L]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}
set tree {}
set level 0
while {[llength $sinks] > 24} {
  set drivers {}
  set count 0
  foreach cluster [clusters $sinks 24] {
    set name "scan_enable_buffer_${level}_$count"
    set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $upper_master}] $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
    set x 0
    set y 0
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    [$buffer findITerm Y] connect $net
    lappend tree $buffer $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  puts "scan enable tree: level $level, $count buffers"
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $scan_enable
}

# the repairs would otherwise rebuild the tree into chains of 30 and more buffers and inverters
foreach object $tree {
  $object setDoNotTouch 1
}
