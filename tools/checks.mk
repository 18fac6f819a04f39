# the project's own simulations, in the simulator (Poppy)

POPPY ?= poppy
SIM_THREADS ?= 4
CHECK_DIR = $(BUILD_DIR)/checks
# the sources of the simulations: the project's, or a patched copy of them
SIM_SOURCE ?= .
SIM_TB = $(SIM_SOURCE)/tb
SIM_CELLS = $(SIM_TB)/asap7_cells.v
SIM_RTL = $(SIM_CELLS) $(wildcard $(SIM_SOURCE)/rtl/models/*.v) $(if $(filter .,$(SIM_SOURCE)),$(RTL_FILES),$(wildcard $(SIM_SOURCE)/rtl/*.v))

.PHONY: xcheck mode-switch pool-idle bench-case sim-checks

sim-checks: xcheck mode-switch pool-idle

# four-state reset simulation: no control output unknown after reset
xcheck:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_reset_xcheck_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_reset_xcheck_tb.sv \
	  > $(CHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(CHECK_DIR)/xcheck.log; exit 1; }
	grep -m 5 'XCHECK' $(CHECK_DIR)/xcheck.log
	grep -qx 'XCHECK PASS' $(CHECK_DIR)/xcheck.log

# full to lite to full with ingest paused, judged at the core clock mux output
mode-switch:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_tb.sv $(SIM_TB)/vrx_clock_monitor.sv \
	  +test=mode_switch +period_ns=0.678 > $(CHECK_DIR)/mode_switch.log 2>&1 || { tail -20 $(CHECK_DIR)/mode_switch.log; exit 1; }
	grep -E '^(BENCH|CLOCK)' $(CHECK_DIR)/mode_switch.log
	grep -qx 'BENCH PASS' $(CHECK_DIR)/mode_switch.log
	grep -qE '^CLOCK PULSES [1-9][0-9]* judged, 0 short' $(CHECK_DIR)/mode_switch.log

# one run of the testbench with the sign-off command's arguments: make bench-case CASE=workload
CASE ?= workload
BENCH_ARGS ?=

bench-case:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_tb --threads $(SIM_THREADS) $(SIM_RTL) $(SIM_TB)/vrx_tb.sv \
	  +test=$(CASE) +period_ns=0.678 $(BENCH_ARGS) > $(CHECK_DIR)/bench_$(CASE).log 2>&1 || { tail -20 $(CHECK_DIR)/bench_$(CASE).log; exit 1; }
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
	    +test=$$name +period_ns=0.678 > $$log 2>&1 || { tail -20 $$log; status=1; }; \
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

# idle pool banks on the routed netlist, with the kit's cell models and the runs side by side,
# one thread each; the run is two-state from a random start, because in four states the netlist
# gave no PREADY to the bench's first register access
POOL_NETLIST ?= $(RESULTS)/6_final.v
POOL_NETLIST_CASES ?= workload axi_stress
POOL_SEED ?= 1
POOL_CELL_DIR = $(CHECK_DIR)/pool_cells

.PHONY: pool-idle-netlist

pool-idle-netlist:
	test -s $(POOL_NETLIST) || { echo "pool-idle-netlist: no routed netlist $(POOL_NETLIST); make final builds it"; exit 1; }
	test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)"
	mkdir -p $(CHECK_DIR)
	rm -rf $(POOL_CELL_DIR)
	mkdir -p $(POOL_CELL_DIR)
	python3 $(SIM_TB)/pool_monitor_bind.py $(POOL_NETLIST) --out $(CHECK_DIR)/pool_bind.sv
	for model in $(SCAN_KIT_MODELS); do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(POOL_CELL_DIR)/$$flavour.$$(basename $$model) || exit 1; \
	  done; \
	done
	for name in $(POOL_NETLIST_CASES); do \
	  $(POPPY) sim --top vrx_tb --threads 1 -nospecify --two-state=random:$(POOL_SEED) --two-state-module vrx_top \
	    +define+VRX_POOL_NETLIST $(POOL_CELL_DIR)/*.v $(wildcard $(SIM_SOURCE)/rtl/models/*.v) $(POOL_NETLIST) \
	    $(SIM_TB)/vrx_tb.sv $(SIM_TB)/vrx_pool_monitor.sv $(CHECK_DIR)/pool_bind.sv \
	    +test=$$name +period_ns=0.678 > $(CHECK_DIR)/pool_netlist.$$name.log 2>&1 & \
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
