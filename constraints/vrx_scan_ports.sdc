# scan ports
# scan_in is held and scan_out is unused outside shift, and both are bounded like asynchronous pins
set_max_delay 678 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 678 -ignore_clock_latency -to [get_ports scan_out*]
# no clock launches or captures them in these modes, and there is no hold to check
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
