source constraints/vrx_core_sources.sdc

# scan shift
# test_mode high sends scan_clk through the core mux and the test muxes to every scan flop and holds
# both core mux enables low, and scan_en high selects the scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# with both enables low the core sources clock only the select flops, but the timer's clock network
# ignores that constant and would give every core flop three clocks
set_disable_timing -from A1 -to Y [get_cells u_clocks.u_core_mux]
set_disable_timing -from B1 -to Y [get_cells u_clocks.u_core_mux]

# scan_en high selects SI in every scan flop, and the library's checks on D that depend on SE follow
# that, but it also keeps one check on D with no condition, which would hold the deselected
# functional paths, crossings between domains among them, to scan_clk. The reset synchronizers keep
# it, since the reset pins reach nothing else and stay bounded by their maximum delay
set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDFH* && full_name !~ u_clocks.*" *]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/vrx_derates.sdc
source constraints/vrx_ports.sdc
source /opt/signoff/sdc.tcl

# tester timing
# scan and data ports are driven and strobed on scan_clk, half a period each way
set tester_arrival [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {rx* axi_* apb_p* scan_in*}]
set tester_outputs [get_ports -filter "direction == output" {rx* axi_* apb_p* scan_out*}]
set_input_delay {*}$tester_arrival -max 5000 $tester_inputs
set_input_delay {*}$tester_arrival -min 0 $tester_inputs
set_output_delay {*}$tester_arrival -max 5000 $tester_outputs
set_output_delay {*}$tester_arrival -min 0 $tester_outputs
