# engineering change of release 1.1: synthesis of the patched copy, and the change on the released
# database, which uses laypnr's netlist update and incremental routing

ECO_CHANGE_TCL = tools/eco_change.tcl

# synthesis of the copy, with the release's script and settings; it runs in the copy, so that its
# constraints read the patched files beside them
$(ECO_SYNTH_DIR)/vrx.v: $(ECO_SOURCE)/applied $(RELEASED_BUILD_DIR)/synth/settings tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SOURCE) && \
	SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL_FILES="$$(ls $(abspath $(ECO_SOURCE))/rtl/*.v | tr '\n' ' ')" \
	SYNTH_SDC=constraints/$(notdir $(SDC_FILE)) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	LANES=$(LANES) \
	$(GATESYN) --run-record $(abspath $(ECO_SYNTH_DIR))/run.json $(CURDIR)/tools/synth.tcl \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	! grep -E '^Warning: \[SDC-002\]' $(ECO_SYNTH_DIR)/synth.log | grep -v 'set_disable_inferred_clock_gating'
	grep -E '^Note: \[FLOW-040\]' $(ECO_SYNTH_DIR)/synth.log
	tail -1 $(ECO_SYNTH_DIR)/units.tsv
