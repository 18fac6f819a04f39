source /opt/signoff/sdc.tcl

# mac ingest, both ports
set mac_arrival [at_mean_arrival mac_clk]
set mac_inputs [get_ports -filter "direction == input" rx*]
set mac_outputs [get_ports -filter "direction == output" rx*]
set_input_delay {*}$mac_arrival -max 1240 $mac_inputs
set_input_delay {*}$mac_arrival -min 0 $mac_inputs
set_output_delay {*}$mac_arrival -max 1240 $mac_outputs
set_output_delay {*}$mac_arrival -min 0 $mac_outputs

# frame store, axi4 write
set fab_arrival [at_mean_arrival fab_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fab_arrival -max 400 $axi_inputs
set_input_delay {*}$fab_arrival -min 0 $axi_inputs
set_output_delay {*}$fab_arrival -max 400 $axi_outputs
set_output_delay {*}$fab_arrival -min 0 $axi_outputs

# registers, apb4
set apb_arrival [at_mean_arrival apb_clk]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_arrival -max 5500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 5500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs
