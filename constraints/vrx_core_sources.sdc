# core clock sources
# both exist in every mode, so the select flops of the core clock mux are timed on both
create_clock -name core_pll_clk -period 678 [get_ports core_pll_clk]
create_clock -name serdes_clk -period 1241.2 [get_ports serdes_clk]

set_clock_uncertainty -setup 20.4 [get_clocks core_pll_clk]
set_clock_uncertainty -setup 37.3 [get_clocks serdes_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_pll_clk serdes_clk}]

# select handshake
# each side's enable is synchronized into the other side's select flops
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_pll_clk] -to [get_clocks serdes_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks serdes_clk] -to [get_clocks core_pll_clk]
# the select flops accept any arrival time, and asynchronous sources have no hold relation
set_false_path -hold -from [get_clocks core_pll_clk] -to [get_clocks serdes_clk]
set_false_path -hold -from [get_clocks serdes_clk] -to [get_clocks core_pll_clk]
