# programs

GATESYN ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr

SYNTH_THREADS ?= 8

# the change on the routed database, in laypnr's repair of routed designs
ECO_TCL = tools/eco.tcl

# the constraints source the sign-off command's helpers from here
SYNTH_SDC_DIR ?= /opt/signoff

# synthesis of the released sources, which the build folders of the engineering changes and of the
# speed grade leave to tools/eco.mk
ifeq ($(filter $(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR) $(GRADE_BUILD_DIR) $(ECO2_BUILD_DIR))),)
# synthesis
$(SYNTH_DIR)/vrx.v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_DIR)/settings tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath $(SDC_FILE)) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	LANES=$(LANES) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.tsv
endif
