DESIGN = vrx
LANES ?= 4

BUILD_DIR ?= build/$(DESIGN)
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN)/base

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

RTL_FILES ?= $(wildcard rtl/*.v)
SDC_FILE ?= constraints/vrx_full.sdc
SDC_FILES = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc)

.PHONY: all synth floorplan place cts picture check-targets FORCE

all: cts

# synthesis inputs

# the macros' views come last, because the first library sets the units
SYNTH_VTS = LVT RVT SLVT
SYNTH_LIB_FILES = $(foreach vt,$(SYNTH_VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB_FILES = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

# flops without a scan twin, latches, and registers other than lvt
SYNTH_DONT_USE = DFFHQx4* DFFLQ* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

# a setting that changes the netlist without changing a file
$(SYNTH_DIR)/settings: FORCE
	mkdir -p $(SYNTH_DIR)
	echo "LANES=$(LANES)" | cmp -s - $@ || echo "LANES=$(LANES)" > $@

include tools/tools.mk

# place and route

# the platform sets its own list of cells to leave alone, so ours goes on the
# command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/vrx.v) \
  SDC_FILE=$(abspath $(SDC_FILE)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOORPLAN_HOOKS = flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
  flow/clock_cells.tcl flow/pdn.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/place_report.tcl
CTS_HOOKS = flow/cts_setup.tcl flow/cts_report.tcl

synth: $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

# each stage starts from the saved database of the stage before
$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/vrx.v
	$(FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(FLOW) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS)
	$(FLOW) do-cts

# layout picture

# the viewer cannot read the router's database, so it takes a DEF file
PICTURE_STAGE ?= $(notdir $(basename $(lastword $(sort $(wildcard $(RESULTS)/[1-4]_[a-z]*.odb)))))
PICTURE_VIEWER ?= openroad

picture:
	test -n "$(PICTURE_STAGE)"
	rm -f $(BUILD_DIR)/$(DESIGN).png
	$(FLOW) $(PICTURE_STAGE).odb.def
	PICTURE_DEF=$(abspath $(RESULTS))/$(PICTURE_STAGE).odb.def PICTURE_PNG=$(abspath $(BUILD_DIR))/$(DESIGN).png \
	  $(FLOW) run OPENROAD_EXE=$(PICTURE_VIEWER) OR_ARGS=-gui QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture
	test -s $(BUILD_DIR)/$(DESIGN).png

# floorplan and scan targets
CHECK_ODB ?= $(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb)))

check-targets:
	test -n "$(CHECK_ODB)"
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl CHECK_ODB=$(abspath $(CHECK_ODB)) RUN_LOG_NAME_STEM=check_targets
