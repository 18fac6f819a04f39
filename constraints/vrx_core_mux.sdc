# core clock mux enables
# an enable changes after its own clock falls and must settle before that clock rises again at the
# mux, or the mux output carries a cut pulse, and these checks hold each enable to that half cycle
set_data_check -rise_from [get_pins u_clocks.u_core_mux/A1] -to [get_pins u_clocks.u_core_mux/A2] -setup 0
set_data_check -fall_from [get_pins u_clocks.u_core_mux/A1] -to [get_pins u_clocks.u_core_mux/A2] -hold 0
set_data_check -rise_from [get_pins u_clocks.u_core_mux/B1] -to [get_pins u_clocks.u_core_mux/B2] -setup 0
set_data_check -fall_from [get_pins u_clocks.u_core_mux/B1] -to [get_pins u_clocks.u_core_mux/B2] -hold 0
# the data checks above replace the gating checks that the timer infers on the same pins, which the
# multicycle paths below would move to the falling edge a whole cycle after the launch
set_disable_inferred_clock_gating [get_cells u_clocks.u_core_mux]

set enables [get_pins {u_clocks.u_pll_enable_gate/Y u_clocks.u_serdes_enable_gate/Y}]
# a data check is zero-cycle by default and would compare the falling launch with the rising edge
# before it, so setup moves to the next rising edge and hold to the launching falling edge. the
# window is asserted by the pulse monitor at the mux output in the mode-switch simulation, which
# fails on any pulse under half the pll period
set_multicycle_path -setup 1 -through $enables
set_multicycle_path -hold -1 -through $enables
