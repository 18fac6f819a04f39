# every mode at both corners, as sign-off reads them

# the design is loaded with the slow and fast corners of the functional mode; lite and shift get
# scenes of their own at the same corners, then each mode reads its constraints. Parasitics come
# after, since an extraction reaches only the scenes that exist by then
set ::clock_tree_built 1
set eco_modes {full lite shift}
foreach mode $eco_modes {
  set_mode $mode
  if {$mode ne [lindex $eco_modes 0]} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  read_sdc $::env(ECO_SDC_DIR)/vrx_$mode.sdc
  set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each scene, in ps
proc eco_slack_report {title} {
  puts "eco: $title"
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "eco:   %-12s setup %8.1f  hold %8.1f" $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}
