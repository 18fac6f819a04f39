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
