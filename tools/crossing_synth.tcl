set_thread_count 1

foreach lib $::env(CROSSING_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(CROSSING_DONT_USE)

# registers as in the block's synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top vrx_xing_reset $::env(CROSSING_RTL_DIR)/vrx_sync.v $::env(CROSSING_RTL_DIR)/vrx_xing_reset.v
link_design
synthesize
write_netlist -flat $::env(CROSSING_NETLIST)
report_design_area
