# the project's own simulations, in the simulator (Poppy)

POPPY ?= poppy
SIM_THREADS ?= 4
CHECK_DIR = $(BUILD_DIR)/checks
SIM_CELLS = tb/asap7_cells.v
SIM_RTL = $(SIM_CELLS) $(wildcard rtl/models/*.v) $(RTL_FILES)

.PHONY: xcheck mode-switch sim-checks

sim-checks: xcheck mode-switch

# four-state reset simulation: no control output unknown after reset
xcheck:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_reset_xcheck_tb --threads $(SIM_THREADS) $(SIM_RTL) tb/vrx_reset_xcheck_tb.sv \
	  > $(CHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(CHECK_DIR)/xcheck.log; exit 1; }
	grep -m 5 'XCHECK' $(CHECK_DIR)/xcheck.log
	grep -qx 'XCHECK PASS' $(CHECK_DIR)/xcheck.log

# full to lite to full with ingest paused, judged at the core clock mux output
mode-switch:
	mkdir -p $(CHECK_DIR)
	$(POPPY) sim --top vrx_tb --threads $(SIM_THREADS) $(SIM_RTL) tb/vrx_tb.sv tb/vrx_clock_monitor.sv \
	  +test=mode_switch +period_ns=0.678 > $(CHECK_DIR)/mode_switch.log 2>&1 || { tail -20 $(CHECK_DIR)/mode_switch.log; exit 1; }
	grep -E '^(BENCH|CLOCK)' $(CHECK_DIR)/mode_switch.log
	grep -qx 'BENCH PASS' $(CHECK_DIR)/mode_switch.log
	grep -qE '^CLOCK PULSES [1-9][0-9]* judged, 0 short' $(CHECK_DIR)/mode_switch.log

# scan shift through every chain of the routed netlist, with random patterns
# and flushes; the kit's cell models are copied for each threshold flavour
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SEED ?= 1
SCAN_CELL_DIR = $(CHECK_DIR)/scan_cells
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift

scan-shift:
	test -s $(SCAN_NETLIST)
	test -n "$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)"
	mkdir -p $(CHECK_DIR)
	rm -rf $(SCAN_CELL_DIR)
	mkdir -p $(SCAN_CELL_DIR)
	python3 tb/scan_chains.py $(SCAN_NETLIST) --header $(CHECK_DIR)/scan_chains.svh --list $(CHECK_DIR)/scan_chains.list
	for model in $(SCAN_KIT_MODELS); do \
	  for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_CELL_DIR)/$$flavour.$$(basename $$model) || exit 1; \
	  done; \
	done
	$(POPPY) sim --top vrx_scan_tb --threads $(SIM_THREADS) -nospecify +incdir+$(CHECK_DIR) \
	  $(SCAN_CELL_DIR)/*.v $(wildcard rtl/models/*.v) $(SCAN_NETLIST) tb/vrx_scan_tb.sv +seed=$(SCAN_SEED) \
	  > $(CHECK_DIR)/scan_shift.log 2>&1 || { tail -30 $(CHECK_DIR)/scan_shift.log; exit 1; }
	grep '^SCAN' $(CHECK_DIR)/scan_shift.log
	grep -qx 'SCAN PASS' $(CHECK_DIR)/scan_shift.log
