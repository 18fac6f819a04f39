include = ["signoff/vrx.limits.toml", "signoff/vrx_eco2_frozen.toml"]
name = "vrx-eco2"
design = "eco/reset_order/design.json"

# the constraint audits of release 1.1's layout took up to 54 minutes of a 60-minute time-out (run
# 34); 3 gives every tool three times its time-out
patience = 3

# release 1.2: the reset order of the crossings, an engineering change on release 1.1's layout
[vars]
build = "build/vrx_eco2"
released = "build/vrx_eco"

[files]
synth = "$build/synth/vrx.v"
def = "$build/flow/results/asap7/vrx/base/6_final.def"
gds = "$build/flow/results/asap7/vrx/base/6_final.gds"

# modes, the main one first
[[mode]]
name = "full"
sdc = ["$build/source/constraints/vrx_full.sdc"]

[[mode]]
name = "lite"
sdc = ["$build/source/constraints/vrx_lite.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/source/constraints/vrx_shift.sdc"]

# the interrupt, with the apb outputs' budget
[[timing.port]]
name = "irq"
modes = ["full", "lite"]
output_ns = [0.0, 5.5]

# port timing in scan shift, where the tester drives and strobes every data port on scan_clk
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# kit srams, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest*.write_gray", "u_ingest*.read_gray", "u_tile.u_fifo.write_gray", "u_tile.u_fifo.read_gray"]
reason = "Gray-coded pointers of the ingest and tile fifos"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile.u_master.error_gray"]
reason = "Gray-coded count of AXI error responses"

# crossing resets
[[crossing]]
scheme = "synchroniser"
from = ["*.u_xing_reset.a_request", "*.u_xing_reset.b_request", "*.u_xing_reset.b_acknowledge"]
reason = "reset handshake of each crossing, whose levels are held until the other side has answered them"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_reset_sync3", "u_clocks.u_mac_reset_sync.sync_stage1", "u_clocks.u_fab_reset_sync.sync_stage1", "u_clocks.u_apb_reset_sync.sync_stage1"]
reason = "root reset of a domain into the partner side of each crossing that it touches"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n", "rst_fab_n", "rst_apb_n"]
reason = "outside pins, each synchronized at its clock's root, and rst_core_n also clears the core clock mux select flops"

# core clock mux
[[crossing]]
scheme = "synchroniser"
from = ["core_clk_sel"]
gated_by = ["u_clocks.u_pll_select1", "u_clocks.u_serdes_select1"]
reason = "outside pin that changes only while ingest is paused. A select flop samples it together with the other source's enable, and the status register samples it alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_pll_select1", "u_clocks.u_serdes_select1"]
to = ["u_clocks.u_serdes_select0", "u_clocks.u_pll_select0"]
gated_by = ["core_clk_sel"]
reason = "each source's enable into the other source's select flops, sampled together with the select"

[[crossing]]
scheme = "other"
from = ["u_clocks.u_pll_select1", "u_clocks.u_serdes_select1"]
to = ["u_clocks.u_core_mux"]
reason = "the enable of the source that is not selected changes only in a switch and while its own clock is low, which the SDC checks against that clock at the mux"

# register interface
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.interrupt_level"]
gated_by = ["u_regs.u_xing_reset.a_state*"]
reason = "level of the interrupt, a flop on the core clock, into the two-flop synchronizer on apb_clk whose output is irq; the apb side's hold of the register crossing, a state of its reset handshake on apb_clk, clears both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of a register access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_write"]
reason = "held from the request toggle until the acknowledge, and read only after the toggle is synchronized. The apb reset clears them at least one apb_clk cycle after the core side holds, since the core synchronizes the apb reset's root in two core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
reason = "written only in the core cycle that toggles the acknowledge and held until the next request, which no reset clears, and read only after the toggle is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_enable"]
reason = "port enable bits, applied by the mac side at a frame boundary"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement; test_mode is 0 in functional use and only opens the clock gates and selects scan_clk"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst"]
reason = "every burst is INCR with 32-byte beats; the aligned low address bits and the upper length bits come from registers that stay zero, so they are no constant outputs in the netlist"

# surviving mutants of the clock gates and pool macros, caught by the idle pool simulation of the
# change's copy, which each fault's RTL reaches through the copy made again
[[fault]]
patch = "tests/cases/mutant25_bank_gate_open.patch"
build = "make eco2-source"
command = "make pool-idle SIM_SOURCE=build/vrx_eco2/source BUILD_DIR=build/vrx_eco2"
says = "POOL FAIL bank 0: gated clock pulsed in idle cycles"

[[fault]]
patch = "tests/cases/mutant25_register_gate_open.patch"
build = "make eco2-source"
command = "make pool-idle SIM_SOURCE=build/vrx_eco2/source BUILD_DIR=build/vrx_eco2"
says = "POOL FAIL gated clock pulsed with its enable low in vrx_tb.dut.u_regs.u_bank_gate"

[[fault]]
patch = "tests/cases/mutant27_macro_enable_idle.patch"
build = "make eco2-source"
command = "make pool-idle SIM_SOURCE=build/vrx_eco2/source BUILD_DIR=build/vrx_eco2"
says = "POOL FAIL bank 3: macro enabled in idle cycles"

# a tile writer that is slow at line rate, caught by the latency bound
[[fault]]
patch = "tests/cases/latency_slow_writer.patch"
build = "make eco2-source"
fails = "bench"

# the interrupt: an event that sets no bit, a write of 1 that clears nothing, irq without its enable
[[fault]]
name = "interrupt_event_lost"
build = "sh tests/cases/interrupt_fault.sh event_lost eco2"
fails = "bench"

[[fault]]
name = "interrupt_clear_lost"
build = "sh tests/cases/interrupt_fault.sh clear_lost eco2"
fails = "bench"

[[fault]]
name = "interrupt_enable_ignored"
build = "sh tests/cases/interrupt_fault.sh enable_ignored eco2"
fails = "bench"

# the reset order: a core reset that clears the register response, caught by the read of ID in
# reset_min, and side b of a crossing that takes side a's request while side a is in reset, caught by
# the handshake alone with the core on side a
[[fault]]
name = "response_reset"
build = "sh tests/cases/reset_order_fault.sh response_reset"
fails = "bench"

[[fault]]
name = "stop_request"
build = "sh tests/cases/reset_order_fault.sh stop_request"
command = "make xcheck-crossing SIM_SOURCE=build/vrx_eco2/source BUILD_DIR=build/vrx_eco2"
says = "CROSSING FAIL"

# release 1.1's layout, against which the change is judged
[frozen]
start = "$released/flow/results/asap7/vrx/base/6_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "a functional change on the routed database of release 1.1, which changes the reset logic of the register response and of the crossings' handshakes and keeps every released cell in place"
