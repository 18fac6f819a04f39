source constraints/vrx_core_sources.sdc

# core clock from the serdes fabric clock
# the generated clock takes the serdes side of the core clock mux, and the pll clock stops at its
# output, so the mux enables stay free and timed
create_generated_clock -name core_clk -combinational -source [get_pins u_clocks.u_core_mux/B1] \
  -master_clock serdes_clk [get_pins u_clocks.u_core_mux/Y]
# the pll clock is not selected in this mode
set_sense -type clock -stop_propagation -clocks [get_clocks core_pll_clk] [get_pins u_clocks.u_core_mux/Y]
set_clock_uncertainty -setup 37.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/vrx_core_mux.sdc
source constraints/vrx_functional.sdc
source constraints/vrx_scan_ports.sdc
source constraints/vrx_derates.sdc
source constraints/vrx_ports.sdc
source constraints/vrx_interfaces.sdc
