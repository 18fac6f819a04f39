# functional modes
# test_mode low passes the domain clocks and the core mux enables, and scan_en low selects the data inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mac, fabric and register clocks, each through its test mux
create_clock -name mac_clk -period 3103 [get_ports mac_clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 93.1 [get_clocks mac_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {mac_clk fab_clk apb_clk}]

# crossings with the core clock
# ingest fifos, tile fifo and register requests pass synchronizers or data held behind them
set_max_delay 678 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the synchronizers accept any arrival time, and asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
