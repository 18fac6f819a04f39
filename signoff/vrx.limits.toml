# Atsugi-VRX, level vrx: the specification's limits.
# Modes: full (both ports, core on the PLL), lite (port 0, core on the SerDes clock), shift (scan shift).
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 0.678

# setup uncertainty 3% of each period, hold 8 ps
# both core sources exist in every mode: the core clock mux's select flops are timed on both
[[timing.clock]]
name = "core_clk"
modes = ["full"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.0203]

[[timing.clock]]
name = "core_clk"
modes = ["lite"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.0372]

[[timing.clock]]
name = "core_pll_clk"
modes = ["full", "lite", "shift"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.0203]

[[timing.clock]]
name = "serdes_clk"
modes = ["full", "lite", "shift"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.0372]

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

# register interface
[[timing.port]]
name = "apb_p*"
modes = ["full", "lite"]
input_ns = [0.0, 5.5]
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

# outline, fixed at RTL freeze: 575.1 x 115.02 um (5:1), 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 66140.0
max = 66150.0
