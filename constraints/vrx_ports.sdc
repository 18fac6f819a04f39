# every port, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# asynchronous inputs
set async_inputs [get_ports {rst_core_n rst_mac_n rst_fab_n rst_apb_n core_clk_sel}]
# resets and the core clock select pass synchronizers, and the bound keeps each wire to a first stage short
set_max_delay 678 -ignore_clock_latency -from $async_inputs
# no clock launches them, and there is no hold to check
set_false_path -hold -from $async_inputs
