# Atsugi-VRX speed grade 1600, level vrx1600: the same block as vrx with the core PLL at 1.6 GHz in full mode.
# Modes: full (both ports, core on the PLL), lite (port 0, core on the SerDes clock), shift (scan shift).
kind = "block"
kit = "asap7"
cells = 160000

# 2% of the slow corner's 0.63 V is 12.6 mV, which is 1.8% of the 0.7 V at which the drop is read
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's macro power at 1.475 GHz, scaled with the core clock to 1.6 GHz and rounded up
[power.macro_mw]
fakeram_256x128 = 3.26
fakeram_256x64 = 1.63
fakeregfile_128x64 = 1.63
fakeregfile_64x64 = 1.63

[timing]
max_delay_ns = 0.625

# setup uncertainty 3% of each period, hold 8 ps
# both core sources exist in every mode: the core clock mux's select flops are timed on both
[[timing.clock]]
name = "core_clk"
modes = ["full"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "core_clk"
modes = ["lite"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.03724]

[[timing.clock]]
name = "core_pll_clk"
modes = ["full", "lite", "shift"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "serdes_clk"
modes = ["full", "lite", "shift"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.03724]

[[timing.clock]]
name = "mac_clk"
modes = ["full", "lite"]
period_ns = 3.103
uncertainty_ns = [0.008, 0.0931]

[[timing.clock]]
name = "fab_clk"
modes = ["full", "lite"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["full", "lite"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# MAC ingest, both ports
[[timing.port]]
name = "rx*"
modes = ["full", "lite"]
input_ns = [0.0, 1.24]
output_ns = [0.0, 1.24]

# frame store, AXI4 write
[[timing.port]]
name = "axi_*"
modes = ["full", "lite"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register interface, the interrupt among its outputs
[[timing.port]]
name = "apb_p*"
modes = ["full", "lite"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "irq"
modes = ["full", "lite"]
output_ns = [0.0, 5.5]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: one sample-row header per 4 core cycles; both ports at line rate in full
[[goal]]
figure = "bench_header_cycles"
max = 4.0

[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# outline of the released layout, so that the grade drops into the same place: 575.1 x 115.02 um
[[goal]]
figure = "die_area_um2"
min = 66140.0
max = 66150.0

[[goal]]
figure = "die_width_um"
min = 575.09
max = 575.11

[[goal]]
figure = "die_height_um"
min = 115.01
max = 115.03
