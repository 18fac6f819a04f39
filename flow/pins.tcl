# die
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set mid [expr {($die_lx + $die_ux) / 2.0}]

proc span_of {pattern} {
  set lx {}
  set ux {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      if {$lx eq "" || $x0 < $lx} {
        set lx $x0
      }
      if {$ux eq "" || $x1 > $ux} {
        set ux $x1
      }
    }
  }
  if {$lx eq ""} {
    error "no macro matches $pattern"
  }
  return [format "%.3f-%.3f" $lx $ux]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# north edge
set_io_pin_constraint -region "top:[span_of {u_ingest0.*}]" -pin_names [ports_matching {rx0_*}]
set_io_pin_constraint -region "top:[span_of {u_ingest1.*}]" -pin_names [ports_matching {rx1_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$mid - 5.0}] [expr {$mid + 5.0}]] \
  -pin_names [ports_matching {core_pll_clk serdes_clk mac_clk core_clk_sel}]

# south edge
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$mid - 50.0}] [expr {$mid + 50.0}]] -pin_names [ports_matching {axi_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$mid - 2.0}] [expr {$mid + 2.0}]] -pin_names [ports_matching {fab_clk}]

# west edge
set_io_pin_constraint -region "left:*" -pin_names [ports_matching {apb_* rst_* scan_clk test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# fixed for later steps
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
