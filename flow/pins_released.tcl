# every signal pin on the layer, with the shape and at the place that release 1.1's final layout
# gives it, so that the speed grade drops into release 1.1's place on the chip
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set released $::env(RELEASED_PINS_DEF)

# pins of the released design exchange file
set file [open $released]
set units 0
set in_pins 0
set name {}
array set layer_of {}
array set box_of {}
array set origin_of {}
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> pin rest]} {
    set name [expr {[string match "*+ SPECIAL*" $rest] ? {} : $pin}]
    continue
  }
  if {$name eq {}} {
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    if {[info exists layer_of($name)]} {
      error "pins: $name has more than one shape in $released"
    }
    set layer_of($name) $layer
    set box_of($name) [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      error "pins: $name has the orientation $orient in $released"
    }
    set origin_of($name) [list $x $y]
  }
}
close $file
if {$units == 0 || [array size layer_of] == 0} {
  error "pins: no units or no signal pins read from $released"
}

# one pin for each port, in database units
set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists origin_of($name)] || ![info exists layer_of($name)]} {
    error "pins: $name has no pin in $released"
  }
  set layer [$tech findLayer $layer_of($name)]
  lassign $origin_of($name) x y
  lassign $box_of($name) x0 y0 x1 y1
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
  $pin setPlacementStatus LOCKED
  incr placed
}
if {$placed != [array size layer_of]} {
  error "pins: $placed ports placed, but $released has [array size layer_of] signal pins"
}
puts "pins: $placed signal pins placed as in $released"
