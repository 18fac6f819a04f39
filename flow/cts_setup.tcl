# clock wires are estimated on M5 rather than the platform's resistive default
set_wire_rc -clock -layer M5

# the clock structure is kept untouched, so its cells are freed for an edit alone
proc free_for_edit {names body} {
  set kept {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    lappend kept $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  uplevel 1 $body
  foreach {inst flag} $kept {
    $inst setDoNotTouch $flag
  }
}

# core clock sources
# each source pin drives its side of the core clock mux with no buffer between, which takes about
# 30 ps off the mux stage, and one buffer takes the mux's select flops off that net
set skipped {}
foreach {port side} {core_pll_clk pll serdes_clk serdes} {
  set loads [get_pins [list u_clocks.u_${side}_select0/CLK u_clocks.u_${side}_clock_inv/A]]
  if {[llength $loads] != 2} {
    error "the $side select flops of the core clock mux are not found"
  }
  free_for_edit [list u_clocks.u_${side}_select0 u_clocks.u_${side}_clock_inv] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads \
      -buffer_name ${side}_select_clock -net_name ${side}_select_clock
  }
  set select_net [get_full_name [get_nets -of_objects [get_pins u_clocks.u_${side}_select0/CLK]]]
  lappend skipped $port $select_net
}

# scan clock to the four clock muxes

# in shift scan_clk reaches every register through its domain's mux, and the repairs had buffered its
# way from the west pin to the three muxes in the centre like a data net, so it gets repeaters of
# its own to the core clock mux and a driver at the fabric clock mux, and its nets are kept out of
# the trees and the repairs
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_clk]
set port_net [$scan_port getNet]

# the old buffers and their nets go
set old_buffers {}
set queue [list $port_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set old_nets {}
foreach inst $old_buffers {
  lappend old_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}

# new drivers, placed and legalized with the tree; a net may not share its driver's name, which a
# netlist reader takes for a second declaration
proc scan_driver {name master location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# a repeater every 60 um or less from the pin to the core clock mux, along the row of the mux, which
# runs above the ingest fifos
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
lassign [list [expr {[$pin_box xMax] + [ord::microns_to_dbu 3.0]}] [$pin_box yMin]] west_x west_y
lassign [[$block findInst u_clocks.u_core_mux] getLocation] centre_x centre_y
set span [ord::dbu_to_microns [expr {abs($centre_x - $west_x) + abs($centre_y - $west_y)}]]
set repeaters [expr {int(ceil($span / 60.0))}]
set west_net $port_net
for {set index 0} {$index < $repeaters} {incr index} {
  set fraction [expr {double($index) / $repeaters}]
  set location [list [expr {int($west_x + $fraction * ($centre_x - $west_x))}] [expr {$index == 0 ? $west_y : $centre_y}]]
  set west_net [scan_driver scan_clock_west_$index BUFx12f_ASAP7_75t_SL $location $west_net]
}
set centre_net [scan_driver scan_clock_centre BUFx16f_ASAP7_75t_SL [list $centre_x $centre_y] $west_net]
set fabric_net [scan_driver scan_clock_fabric BUFx8_ASAP7_75t_SL \
  [[$block findInst u_clocks.u_fab_mux] getLocation] $centre_net]

set loads [list u_clocks.u_core_mux C1 $centre_net u_clocks.u_mac_mux B1 $centre_net \
  u_clocks.u_fab_mux B1 $fabric_net u_clocks.u_apb_mux B1 $port_net]
foreach {name pin net} $loads {
  free_for_edit [list $name] {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

set ::scan_clock_nets {}
foreach inst [$block getInsts] {
  if {[string match {scan_clock_*} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    $net setDoNotTouch 1
    lappend ::scan_clock_nets [$net getName]
  }
}
$port_net setDoNotTouch 1
lappend skipped scan_clk {*}$::scan_clock_nets

set_cts_config -skip_nets $skipped
puts "clock tree setup: trees skip $skipped"

# clock gate copies by region

# a gate whose registers spread along the strip carried the clock across it twice, once in the tree
# up to the gate and again in its own subtree behind it, and those subtrees set the insertion delay
# (run 25: 180 um behind the pool's control gate, 391 ps at its registers). A gate's loads are taken
# west to east in groups of at most CLOCK_GATE_SPAN um, and each group after the first gets a copy
# of the gate with the same enable, test enable and clock, so that the tree reaches each group
# before its gate. The copies are placed amid their loads below, like the gates
set gate_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]

# with CLOCK_GATE_LOADS, a group of more loads is halved across its longer side until each part has
# at most that many, since a copy with over a thousand registers led the deepest subtree of the tree
# and every other branch was delayed to meet it (run 41)
proc split_groups {groups limit} {
  set parts {}
  foreach group $groups {
    if {[llength $group] <= $limit} {
      lappend parts $group
      continue
    }
    set xs {}
    set ys {}
    set items {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend items [list $iterm $x $y]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted {}
    foreach item [lsort -integer -index $axis $items] {
      lappend sorted [lindex $item 0]
    }
    set half [expr {[llength $sorted] / 2}]
    lappend parts {*}[split_groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] $limit]
  }
  return $parts
}
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set keyed {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set groups {}
  set group {}
  set start ""
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item x iterm
    if {$start ne "" && $x - $start > $gate_span} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $x
    }
    lappend group $iterm
  }
  lappend groups $group
  if {[info exists ::env(CLOCK_GATE_LOADS)] && $::env(CLOCK_GATE_LOADS) > 0} {
    set groups [split_groups $groups $::env(CLOCK_GATE_LOADS)]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_copy$index"
    set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [ord::get_db_block] "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
puts "clock tree setup: $copies clock gate copies"

# clock gates amid their registers

# the placer draws each gate towards the logic of its enable, and the registers behind it would then
# wait for a tree that starts far from them, so each gate moves to the middle of its loads and the
# legalizer after the tree settles it
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr moved
  }
}
puts "clock tree setup: $moved clock gates moved amid their loads"
