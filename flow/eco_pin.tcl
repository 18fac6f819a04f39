# new output pin among the apb pins on the west edge
# the pin goes on the free horizontal M4 track nearest the middle of the apb pins, at least four tracks
# from every pin of that layer, in the shape that the released pins of M4 have
proc eco_place_west_pin {name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer M4]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco pin: no port $name"
  }

  set apb {}
  set taken {}
  set shape {}
  foreach other [$block getBTerms] {
    foreach pin [$other getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] > 0} continue
        if {[string match {apb_p*} [$other getName]]} {
          lappend apb [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[$box getTechLayer] eq $layer} {
          lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
          set shape [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
      }
    }
  }
  if {![llength $apb] || $shape eq ""} {
    error "eco pin: no apb pins or no M4 pins on the west edge"
  }
  set middle [expr {[tcl::mathop::+ {*}$apb] / [llength $apb]}]

  set grid [$block findTrackGrid $layer]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set best ""
  foreach y [$grid getGridY] {
    set free 1
    foreach other $taken {
      if {abs($other - $y) < 4 * $pitch} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($y - $middle) < abs($best - $middle))} {
      set best $y
    }
  }
  if {$best eq ""} {
    error "eco pin: no free M4 track on the west edge"
  }

  set units [$block getDbUnitsPerMicron]
  lassign $shape width height
  place_pin -pin_name $name -layer M4 -location [list [expr {$width / 2.0 / $units}] [expr {double($best) / $units}]] \
    -pin_size [list [expr {double($width) / $units}] [expr {double($height) / $units}]]
  puts "eco pin: $name on M4 at y [format %.3f [expr {double($best) / $units}]] um, the apb pins' middle at [format %.3f [expr {double($middle) / $units}]] um"
}
