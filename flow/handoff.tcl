# hand-off views of the final layout: LEF abstract, netlist, parasitics and constraints once, and the
# Liberty timing model of one corner, since a session with both corners loaded gives the fast model
# the slow corner's clock-to-output delays
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# the block's own constraints in full, with the clocks propagated through the routed trees
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the constraints give each input the driving cell of the specification's port budget, which the
# model would count into every arc from that input; the chip's own drivers take its place
set_drive 0 [all_inputs]

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.$corner.spef
read_spef $out/$design.$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/$design.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
}
puts "hand-off: $corner views of $design written to $out"
