# engineering change of release 1.1: synthesis of the patched copy, and the change on the released
# database, which uses laypnr's netlist update and incremental routing

ECO_CHANGE_TCL = tools/eco_change.tcl

# synthesis of a patched copy, of release 1.1, the speed grade or the reset order's change, with the
# release's script and settings; it runs in the copy, so that its constraints read the patched files
# beside them
$(ECO_SYNTH_DIR)/vrx.v: COPY_SOURCE = $(ECO_SOURCE)
$(ECO_SYNTH_DIR)/vrx.v: $(ECO_SOURCE)/applied $(RELEASED_BUILD_DIR)/synth/settings tools/synth.tcl
$(GRADE_BUILD_DIR)/synth/vrx.v: COPY_SOURCE = $(GRADE_SOURCE)
$(GRADE_BUILD_DIR)/synth/vrx.v: $(GRADE_SOURCE)/applied $(GRADE_BUILD_DIR)/synth/settings tools/synth.tcl
$(ECO2_SYNTH_DIR)/vrx.v: COPY_SOURCE = $(ECO2_SOURCE)
$(ECO2_SYNTH_DIR)/vrx.v: $(ECO2_SOURCE)/applied $(RELEASED_BUILD_DIR)/synth/settings tools/synth.tcl

$(ECO_SYNTH_DIR)/vrx.v $(GRADE_BUILD_DIR)/synth/vrx.v $(ECO2_SYNTH_DIR)/vrx.v:
	mkdir -p $(@D)
	cd $(COPY_SOURCE) && \
	SYNTH_DIR=$(abspath $(@D)) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL_FILES="$$(ls $(abspath $(COPY_SOURCE))/rtl/*.v | tr '\n' ' ')" \
	SYNTH_SDC=constraints/$(notdir $(SDC_FILE)) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	LANES=$(LANES) \
	$(GATESYN) --run-record $(abspath $(@D))/run.json $(CURDIR)/tools/synth.tcl \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	! grep -E '^Warning: \[SDC-002\]' $(@D)/synth.log | grep -v 'set_disable_inferred_clock_gating'
	grep -E '^Note: \[FLOW-040\]' $(@D)/synth.log
	tail -1 $(@D)/units.tsv
