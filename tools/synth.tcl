set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}

foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart, so that every cell of the flat netlist is named by the path
# of its unit, while the clock structure falls under the least size and is
# flattened, so that the constraints find its pins by their flat names
set_keep_hierarchy -all -across -min_size 200
set_flatten_separator .

read_rtl -top vrx_top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL_FILES)
link_design
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# kit cells of the rtl
set kit_cells [concat [get_cells -quiet u_clocks.*] [get_cells -quiet -hierarchical *u_icg]]
if {[llength $kit_cells] == 0} {
  error "no kit cells found under u_clocks or behind a clock gate wrapper"
}
set_dont_touch $kit_cells

synthesize
write_netlist -flat -paths $out_dir/vrx.v
report_design_area
report_wns
report_tns

# cells by unit
array set cells {}
array set registers {}
array set macros {}
array set area {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit top
  }
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set registers($unit) 0
    set macros($unit) 0
    set area($unit) 0.0
  }
  set ref [get_property $cell ref_name]
  incr cells($unit)
  if {[string match {fake*} $ref]} {
    incr macros($unit)
  } elseif {[regexp {^(DFF|SDF)} $ref]} {
    incr registers($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property [get_lib_cells */$ref] area]}]
}

set report [open $out_dir/units.tsv w]
puts $report "unit\tcells\tregisters\tmacros\tarea_um2"
set total {0 0 0 0.0}
foreach unit [lsort [array names cells]] {
  set row [list $cells($unit) $registers($unit) $macros($unit) $area($unit)]
  puts $report [format "%s\t%d\t%d\t%d\t%.1f" $unit {*}$row]
  set total [lmap sum $total value $row {expr {$sum + $value}}]
}
puts $report [format "total\t%d\t%d\t%d\t%.1f" {*}$total]
close $report
