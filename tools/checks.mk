# the project's own simulations, in the simulator (Poppy)

POPPY ?= poppy
SIM_THREADS ?= 4
CHECK_DIR = $(BUILD_DIR)/checks
# the sources of the simulations: the project's, or a patched copy of them
SIM_SOURCE ?= .
# the core pll period of the simulations, the speed grade's where it is built
SIM_PERIOD_NS ?= 0.678
SIM_TB = $(SIM_SOURCE)/tb
SIM_CELLS = $(SIM_TB)/asap7_cells.v
SIM_CASES = $(if $(filter .,$(SIM_SOURCE)),,+cases=$(SIM_SOURCE)/tests/cases/)
SIM_RTL = $(SIM_CELLS) $(wildcard $(SIM_SOURCE)/rtl/models/*.v) $(if $(filter .,$(SIM_SOURCE)),$(RTL_FILES),$(wildcard $(SIM_SOURCE)/rtl/*.v))

.PHONY: xcheck mode-switch pool-idle bench-case sim-checks

sim-checks: xcheck mode-switch pool-idle

# power-up release times in ns of rst_apb_n, rst_mac_n, rst_fab_n and rst_core_n: in turn, then each of
# the first three alone 2 and 150 ns ahead of the core with the others released with it, rst_fab_n also
# 23 ns ahead, and all three 23.9 ns ahead
XCHECK_ORDERS = 50:51:52:53 52:52:50:52 200:200:50:200 73:73:50:73 52:50:52:52 200:50:200:200 50:52:52:52 \
  50:200:200:200 70.2:70.2:70.2:94.1

# four-state reset simulation: no control output unknown after reset, in every order of release
xcheck:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for order in $(XCHECK_ORDERS); do \
	  log=$(CHECK_DIR)/xcheck.$$(echo $$order | tr : _).log; \
	  $(POPPY) sim --top vrx_reset_xcheck_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_reset_xcheck_tb.sv \
	    $$(echo $$order | awk -F: '{print "+apb_release=" $$1, "+mac_release=" $$2, "+fab_release=" $$3, "+core_release=" $$4}') \
	    > $$log 2>&1 || { tail -20 $$log; status=1; }; \
	  echo "xcheck: released at $$order ns: $$(grep -m 1 -E '^XCHECK (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  grep -m 3 'XCHECK ERROR' $$log; \
	  grep -qx 'XCHECK PASS' $$log || status=1; \
	done; \
	exit $$status

# full to lite to full with ingest paused, judged at the core clock mux output
mode-switch:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_tb.sv $(SIM_TB)/vrx_clock_monitor.sv \
	  +test=mode_switch +period_ns=$(SIM_PERIOD_NS) $(SIM_CASES) > $(CHECK_DIR)/mode_switch.log 2>&1 || { tail -20 $(CHECK_DIR)/mode_switch.log; exit 1; }
	grep -E '^(BENCH|CLOCK)' $(CHECK_DIR)/mode_switch.log
	grep -qx 'BENCH PASS' $(CHECK_DIR)/mode_switch.log
	grep -qE '^CLOCK PULSES [1-9][0-9]* judged, 0 short' $(CHECK_DIR)/mode_switch.log

# one run of the testbench with the sign-off command's arguments: make bench-case CASE=workload
CASE ?= workload
BENCH_ARGS ?=

bench-case:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_tb.sv \
	  +test=$(CASE) +period_ns=$(SIM_PERIOD_NS) $(SIM_CASES) $(BENCH_ARGS) > $(CHECK_DIR)/bench_$(CASE).log 2>&1 || { tail -20 $(CHECK_DIR)/bench_$(CASE).log; exit 1; }
	grep -E '^(test |FIGURE|LATENCY|ERROR|BENCH)' $(CHECK_DIR)/bench_$(CASE).log
	test "$$(tail -n 1 $(CHECK_DIR)/bench_$(CASE).log)" = 'BENCH PASS'

# idle pool banks: each bank's gated clock pulses only at its accesses and in reset, its macros
# are enabled only in the cycle after an access, and no clock gate pulses with its enable low;
# each run must also reach every bank
POOL_CASES ?= workload axi_stress pool_exhaust random reset_traffic

pool-idle:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for name in $(POOL_CASES); do \
	  log=$(CHECK_DIR)/pool_idle.$$name.log; \
	  echo "pool-idle: $$name"; \
	  $(POPPY) sim --top vrx_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_tb.sv $(SIM_TB)/vrx_pool_monitor.sv \
	    +test=$$name +period_ns=$(SIM_PERIOD_NS) $(SIM_CASES) > $$log 2>&1 || { tail -20 $$log; status=1; }; \
	  grep -E '^(BENCH|POOL)' $$log; \
	  grep -qx 'BENCH PASS' $$log && grep -q '^POOL PASS' $$log || { echo "pool-idle: $$name failed"; status=1; }; \
	done; \
	exit $$status

# scan shift through every chain of the routed netlist, with random patterns
# and flushes; the kit's cell models are copied for each threshold flavour
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SEED ?= 1
SCAN_CELL_DIR = $(CHECK_DIR)/scan_cells
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift

scan-shift:
	test -s $(SCAN_NETLIST) || { echo "scan-shift: no routed netlist $(SCAN_NETLIST); make final builds it"; exit 1; }
	test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)" \
	  || { echo "scan-shift: no cell models of the kit in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(CHECK_DIR)
	rm -rf $(SCAN_CELL_DIR)
	mkdir -p $(SCAN_CELL_DIR)
	python3 $(SIM_TB)/scan_chains.py $(SCAN_NETLIST) --header $(CHECK_DIR)/scan_chains.svh --list $(CHECK_DIR)/scan_chains.list
	for model in $(SCAN_KIT_MODELS); do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_CELL_DIR)/$$flavour.$$(basename $$model) || exit 1; \
	  done; \
	done
	$(POPPY) sim --top vrx_scan_tb --threads $(SIM_THREADS) -nospecify +incdir+$(CHECK_DIR) \
	  $(SCAN_CELL_DIR)/*.v $(wildcard $(SIM_SOURCE)/rtl/models/*.v) $(SCAN_NETLIST) $(SIM_TB)/vrx_scan_tb.sv +seed=$(SCAN_SEED) \
	  > $(CHECK_DIR)/scan_shift.log 2>&1 || { tail -30 $(CHECK_DIR)/scan_shift.log; exit 1; }
	grep '^SCAN' $(CHECK_DIR)/scan_shift.log
	grep -qx 'SCAN PASS' $(CHECK_DIR)/scan_shift.log

# the kit's cell models, copied for each threshold flavour into the folder named
define copy_kit_models
for model in $(SCAN_KIT_MODELS); do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(1)/$$flavour.$$(basename $$model) || exit 1; \
	  done; \
	done
endef

# four-state simulations of the routed netlist with the kit's cell models, one thread each: the reset
# simulation, and the idle pool banks with the runs side by side
POOL_NETLIST ?= $(RESULTS)/6_final.v
POOL_NETLIST_CASES ?= workload axi_stress
POOL_CELL_DIR = $(CHECK_DIR)/pool_cells
NETLIST_SIM = $(POPPY) sim --threads 1 -nospecify $(POOL_CELL_DIR)/*.v $(wildcard $(SIM_SOURCE)/rtl/models/*.v) $(POOL_NETLIST)

.PHONY: netlist-cells xcheck-netlist pool-idle-netlist xcheck-crossing

netlist-cells:
	test -s $(POOL_NETLIST) || { echo "netlist-cells: no routed netlist $(POOL_NETLIST); make final builds it"; exit 1; }
	test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)" \
	  || { echo "netlist-cells: no cell models of the kit in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(CHECK_DIR)
	rm -rf $(POOL_CELL_DIR)
	mkdir -p $(POOL_CELL_DIR)
	$(call copy_kit_models,$(POOL_CELL_DIR))

# no control output unknown after reset, and a read of ID after each reset, in every order of release,
# the orders side by side
xcheck-netlist: netlist-cells
	for order in $(XCHECK_ORDERS); do \
	  $(NETLIST_SIM) --top vrx_reset_xcheck_tb +define+VRX_NETLIST $(SIM_TB)/vrx_reset_xcheck_tb.sv \
	    $$(echo $$order | awk -F: '{print "+apb_release=" $$1, "+mac_release=" $$2, "+fab_release=" $$3, "+core_release=" $$4}') \
	    > $(CHECK_DIR)/xcheck_netlist.$$(echo $$order | tr : _).log 2>&1 & \
	done; \
	wait
	status=0; \
	for order in $(XCHECK_ORDERS); do \
	  log=$(CHECK_DIR)/xcheck_netlist.$$(echo $$order | tr : _).log; \
	  echo "xcheck-netlist: released at $$order ns: $$(grep -m 1 -E '^XCHECK (PASS|FAIL)' $$log || echo 'no verdict')"; \
	  grep -m 3 'XCHECK ERROR' $$log || grep -q '^XCHECK' $$log || tail -5 $$log; \
	  grep -qx 'XCHECK PASS' $$log || status=1; \
	done; \
	exit $$status

pool-idle-netlist: netlist-cells
	python3 $(SIM_TB)/pool_monitor_bind.py $(POOL_NETLIST) --out $(CHECK_DIR)/pool_bind.sv
	for name in $(POOL_NETLIST_CASES); do \
	  $(NETLIST_SIM) --top vrx_tb +define+VRX_POOL_NETLIST $(SIM_TB)/vrx_tb.sv $(SIM_TB)/vrx_pool_monitor.sv $(CHECK_DIR)/pool_bind.sv \
	    +test=$$name +period_ns=$(SIM_PERIOD_NS) $(SIM_CASES) > $(CHECK_DIR)/pool_netlist.$$name.log 2>&1 & \
	done; \
	wait
	status=0; \
	for name in $(POOL_NETLIST_CASES); do \
	  log=$(CHECK_DIR)/pool_netlist.$$name.log; \
	  echo "pool-idle-netlist: $$name"; \
	  grep -E '^(BENCH|POOL)' $$log || tail -20 $$log; \
	  grep -qx 'BENCH PASS' $$log && grep -q '^POOL PASS' $$log || { echo "pool-idle-netlist: $$name failed"; status=1; }; \
	done; \
	exit $$status

# the crossing reset handshake synthesized alone, four-state, with the core clock, which stops in the
# core reset, on side b as in ingest and the registers and on side a as in the tile writer, and the
# other side on mac_clk, apb_clk and fab_clk; the resets are released together, the core first and the
# other side first
CROSSING_DIR = $(CHECK_DIR)/crossing
CROSSING_PERIODS = 3.103 10.0 1.0
CROSSING_RELEASES = 50:50 50:53 53:50 50:300 300:50
CROSSING_CORE_SIDES = b a

xcheck-crossing:
	test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)" \
	  || { echo "xcheck-crossing: no cell models of the kit in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(CROSSING_DIR)
	mkdir -p $(CROSSING_DIR)/cells
	CROSSING_LIB_FILES="$(SYNTH_LIB_FILES)" \
	CROSSING_DONT_USE="$(SYNTH_DONT_USE)" \
	CROSSING_RTL_DIR=$(abspath $(SIM_SOURCE)/rtl) \
	CROSSING_NETLIST=$(abspath $(CROSSING_DIR))/vrx_xing_reset.v \
	$(GATESYN) tools/crossing_synth.tcl > $(CROSSING_DIR)/synth.log 2>&1 || { tail -20 $(CROSSING_DIR)/synth.log; exit 1; }
	test -s $(CROSSING_DIR)/vrx_xing_reset.v
	$(call copy_kit_models,$(CROSSING_DIR)/cells)
	status=0; \
	for side in $(CROSSING_CORE_SIDES); do \
	  for period in $(CROSSING_PERIODS); do \
	    for release in $(CROSSING_RELEASES); do \
	      log=$(CROSSING_DIR)/crossing.$$side.$$period.$${release%:*}.$${release#*:}.log; \
	      $(POPPY) sim --top vrx_crossing_xcheck_tb --threads 1 -nospecify $(CROSSING_DIR)/cells/*.v \
	        $(CROSSING_DIR)/vrx_xing_reset.v $(SIM_TB)/vrx_crossing_xcheck_tb.sv $$([ $$side = a ] && echo +define+VRX_CORE_SIDE_A) \
	        +side_period=$$period +core_release=$${release%:*} +side_release=$${release#*:} > $$log 2>&1 || status=1; \
	      echo "core on side $$side: $$(grep '^CROSSING' $$log | tail -n 1)"; \
	      grep -q '^CROSSING PASS' $$log || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status
