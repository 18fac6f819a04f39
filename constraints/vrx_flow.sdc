source constraints/vrx_full_functional.sdc

# test logic free
# scan shift paths are then timed on the functional clocks, so that placement and hold repair cover them,
# while the sign-off modes hold both pins by case analysis
unset_case_analysis [get_ports {test_mode scan_en}]

# scan ports
# in shift the tester drives scan_in and strobes scan_out at the mean arrival of scan_clk, so each
# chain's ports are timed against the functional clock of its domain, whose tree the chain shares,
# with 200 ps more hold for the offset of that tree in shift (up to 90 ps at LANES 3) and for the sign-off
# corners (31 ps more at the fast one). The scan stitching gives chains 0 to 12 to the core domain
# and 13, 14 and 15 to the mac, fabric and register domains
foreach {clock first last} {core_clk 0 12 mac_clk 13 13 fab_clk 14 14 apb_clk 15 15} {
  set arrival [at_mean_arrival $clock]
  for {set index $first} {$index <= $last} {incr index} {
    set_input_delay {*}$arrival -max 0 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$arrival -min -200 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$arrival -max 0 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$arrival -min -200 [get_ports "scan_out\[$index\]"]
  }
}
# the functional modes bound the scan ports like asynchronous pins at 678 ps, so repair is held to that
# bound as well; the setup checks against the domain clocks above are looser
set_max_delay 678 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 678 -ignore_clock_latency -to [get_ports scan_out*]
