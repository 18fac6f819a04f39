DESIGN = vrx
DESIGN_TOP = vrx_top
LANES ?= 3

# speed grade 1600 (make GRADE=1600 ...): release 1.1's function at a core clock of 1.6 GHz in full,
# placed and routed anew in a build folder of its own, from a copy of the sources with release 1.1's
# patches in eco/ and the grade's in vrx1600/ applied
GRADE ?=
GRADE_BUILD_DIR ?= build/$(DESIGN)1600
GRADE_SOURCE = $(GRADE_BUILD_DIR)/source
GRADE_PATCHES = $(sort $(wildcard $(DESIGN)1600/*.patch))
ifeq ($(GRADE),1600)
BUILD_DIR ?= $(GRADE_BUILD_DIR)
RTL_FILES ?= $(GRADE_SOURCE)/rtl/*.v
FLOW_SDC_FILE ?= $(GRADE_SOURCE)/constraints/vrx_flow.sdc
MODE_SDC_DIR ?= $(GRADE_SOURCE)/constraints
SIM_SOURCE ?= $(GRADE_SOURCE)
SIM_PERIOD_NS ?= 0.625
FLOW_CONFIG ?= flow/vrx1600.mk
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the only speed grade is 1600)
endif

BUILD_DIR ?= build/$(DESIGN)
# release 1.1's engineering change builds here, from the released layout in build/$(DESIGN)
ECO_BUILD_DIR ?= build/$(DESIGN)_eco
ECO_SOURCE = $(ECO_BUILD_DIR)/source
ECO_SYNTH_DIR = $(ECO_BUILD_DIR)/synth
ECO_FLOW_DIR = $(ECO_BUILD_DIR)/flow
ECO_RESULTS = $(ECO_FLOW_DIR)/results/asap7/$(DESIGN)/base
ECO_LOGS = $(ECO_FLOW_DIR)/logs/asap7/$(DESIGN)/base
ECO ?= 0
# the reset order of the crossings (make ECO=2 ..., release 1.2, or make GRADE=1600 ECO=2 ..., release
# 2.1) is a change on the routed database of release 1.1 or of the grade, in a build folder of its own
ECO2_BASE_DIR = $(if $(GRADE),$(GRADE_BUILD_DIR),$(ECO_BUILD_DIR))
ECO2_BASE_RESULTS = $(ECO2_BASE_DIR)/flow/results/asap7/$(DESIGN)/base
ECO2_BUILD_DIR = build/$(DESIGN)$(GRADE)_eco2
ECO2_SOURCE = $(ECO2_BUILD_DIR)/source
ECO2_SYNTH_DIR = $(ECO2_BUILD_DIR)/synth
ECO2_FLOW_DIR = $(ECO2_BUILD_DIR)/flow
ECO2_RESULTS = $(ECO2_FLOW_DIR)/results/asap7/$(DESIGN)/base
ECO2_LOGS = $(ECO2_FLOW_DIR)/logs/asap7/$(DESIGN)/base
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN)/base
REPORTS = $(FLOW_DIR)/reports/asap7/$(DESIGN)/base

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

RTL_FILES ?= $(wildcard rtl/*.v)

# synthesis reads the full mode, and place and route its own constraints with
# the test pins free
SDC_FILE ?= constraints/vrx_full.sdc
FLOW_SDC_FILE ?= constraints/vrx_flow.sdc
MODES = full lite shift
# the constraints of each mode; release 1.1 reads those of its patched copy
MODE_SDC_DIR ?= constraints
MODE_SDC_FILES = $(foreach mode,$(MODES),constraints/vrx_$(mode).sdc)
SDC_FILES = $(filter-out $(MODE_SDC_FILES) $(FLOW_SDC_FILE),$(wildcard constraints/*.sdc)) $(SDC_FILE)

.PHONY: all synth floorplan place cts route final handoff picture clock-report clock-limits-cases check-targets \
  ci-flow ci-check early FORCE

all: final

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

# a setting that changes the netlist without changing a file; the copies of releases 1.2 and 2.1
# synthesize with release 1.0's, which a build of the grade alone has not yet written
$(sort $(SYNTH_DIR)/settings build/$(DESIGN)/synth/settings): FORCE
	mkdir -p $(@D)
	echo "LANES=$(LANES)" | cmp -s - $@ || echo "LANES=$(LANES)" > $@

include tools/tools.mk

# place and route

# the platform sets its own list of cells to leave alone, so ours goes on the
# command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/vrx.v) \
  SDC_FILE=$(abspath $(FLOW_SDC_FILE)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_GRADE_VARS)

# the grade's flow settings, which include the released ones, and the constraints of its change stage
FLOW_CONFIG ?= flow/config.mk
FLOW_GRADE_VARS = $(if $(GRADE),ECO_SDC_DIR=$(abspath $(MODE_SDC_DIR)) RELEASED_PINS_DEF=$(abspath $(ECO_RESULTS)/6_final.def))

FLOORPLAN_HOOKS = $(sort flow/config.mk $(FLOW_CONFIG)) flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl $(if $(GRADE),flow/pins_released.tcl) \
  flow/clock_cells.tcl flow/pdn.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_repair.tcl flow/slack_report.tcl
CTS_HOOKS = flow/cts_setup.tcl flow/cts_repair.tcl flow/clock_report.tcl tools/clock_trunk.tcl
ROUTE_HOOKS = flow/route_setup.tcl flow/route_report.tcl flow/fill.tcl
ECO_HOOKS = flow/eco_modes.tcl $(ECO_TCL) $(if $(GRADE),flow/gate_enables.tcl flow/early_clocks.tcl flow/routed_edits.tcl) $(if $(GRADE),$(GRADE_SOURCE)/applied,$(MODE_SDC_FILES))
FINAL_HOOKS = flow/final_setup.tcl

synth: $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.gds

# the stages of the released flow; a build folder of the engineering change takes its stages from
# the change's own rules further down
ifeq ($(filter $(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR) $(ECO2_BUILD_DIR))),)
# each stage starts from the saved database of the stage before
$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/vrx.v $(if $(GRADE),$(GRADE_SOURCE)/applied,$(FLOW_SDC_FILE))
ifeq ($(GRADE),)
	$(FLOW) do-yosys-canonicalize do-yosys do-1_synth
else
# the grade's constraints source their neighbours from their own folder, which the flow's copy of
# the first file is not in, so the copy only sources the file
	$(FLOW) do-yosys-canonicalize do-yosys
	echo 'source $(abspath $(FLOW_SDC_FILE))' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
endif

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS) $(if $(GRADE),| released-1.1)
	$(FLOW) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS)
	$(FLOW) do-cts
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$@ CLOCK_JUDGE=0 > /dev/null

# global and detailed routing, with the fillers, then the change on the routed database for the last
# timing misses of every mode, whose result the final step takes as the routed design
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_HOOKS) $(ECO_HOOKS)
	$(FLOW) do-route
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco
	grep '^eco:' $(FLOW_DIR)/logs/asap7/$(DESIGN)/base/5_4_eco.log
	cp $(RESULTS)/5_4_eco.odb $@

# the final report writes the design exchange file from the final database,
# and the stream merge takes that file
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(FLOW) do-finish
	$(FLOW) do-gds
	test -s $(RESULTS)/6_final.def
endif

# the speed grade takes its pins from release 1.1's final layout, which a make call without the grade
# builds, with release 1.0 before it
.PHONY: released-1.1
released-1.1:
	$(MAKE) --no-print-directory eco-final GRADE=

# layout picture

# the viewer cannot read the router's database, so it takes a DEF file
LATEST_ODB = $(lastword $(sort $(wildcard $(RESULTS)/[1-4]_[a-z]*.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)))
PICTURE_STAGE ?= $(notdir $(basename $(LATEST_ODB)))
PICTURE_VIEWER ?= openroad

picture:
	test -n "$(PICTURE_STAGE)" || { echo "picture: no database of the flow in $(RESULTS); make final builds the layout"; exit 1; }
	rm -f $(BUILD_DIR)/$(DESIGN).png
	if [ "$(PICTURE_STAGE)" = 6_final ]; then cp $(RESULTS)/6_final.def $(RESULTS)/6_final.odb.def; \
	  else $(FLOW) $(PICTURE_STAGE).odb.def; fi
	PICTURE_DEF=$(abspath $(RESULTS))/$(PICTURE_STAGE).odb.def PICTURE_PNG=$(abspath $(BUILD_DIR))/$(DESIGN).png \
	  $(FLOW) run OPENROAD_EXE=$(PICTURE_VIEWER) OR_ARGS=-gui QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture
	test -s $(BUILD_DIR)/$(DESIGN).png

# insertion delay and skew of the core and fabric clocks in both functional
# modes, at both corners, on the latest database from the clock tree on
CLOCK_REPORT_ODB ?= $(LATEST_ODB)
CLOCK_REPORT = $(BUILD_DIR)/clock_report.txt

# the parasitics of the sign-off run in SIGNOFF_RUN are measured beside the flow's own where the run
# read this layout, which its report lists by the checksum of the design exchange file
CLOCK_REPORT_DEF = $(basename $(CLOCK_REPORT_ODB)).def

# the specification's insertion delay and skew of the core and fabric clocks, from the port, judged on
# every layout but the tree's first estimate, which the clock tree stage reports for information
CLOCK_JUDGE ?= 1
CLOCK_INSERTION_PS = 380
CLOCK_SKEW_PS = 60

clock-report:
	test -s "$(CLOCK_REPORT_ODB)" \
	  || { echo "clock-report: no database $(or $(CLOCK_REPORT_ODB),of the flow in $(RESULTS)); make final builds the layout"; exit 1; }
	rm -f $(CLOCK_REPORT)
	signoff=; \
	note="no sign-off run in $(SIGNOFF_RUN)"; \
	if [ -s $(SIGNOFF_RUN)/parasitics/SS.spef ] && [ -s $(SIGNOFF_RUN)/parasitics/FF.spef ]; then \
	  note="the sign-off run in $(SIGNOFF_RUN) did not read this layout"; \
	  if [ -s $(CLOCK_REPORT_DEF) ] && grep -q "\.def\": \"$$(sha256sum < $(CLOCK_REPORT_DEF) | cut -c1-64)\"" \
	    $(SIGNOFF_RUN)/report.json 2>/dev/null; then \
	    signoff=$(abspath $(SIGNOFF_RUN)); \
	  fi; \
	fi; \
	for mode in full lite; do \
	  for corner in slow fast; do \
	    report=$(abspath $(REPORTS))/clock_$${mode}_$${corner}.rpt; \
	    figures=; \
	    if [ -n "$$signoff" ]; then \
	      figures=$$report.signoff; \
	      case $$corner in slow) spef=$$signoff/parasitics/SS.spef;; fast) spef=$$signoff/parasitics/FF.spef;; esac; \
	      $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$${corner}_signoff \
	        CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) CLOCK_REPORT_SDC=$(MODE_SDC_DIR)/vrx_$${mode}.sdc \
	        CLOCK_REPORT_CORNER=$${corner} CLOCK_REPORT_SPEF=$$spef CLOCK_REPORT_FILE=$$figures > /dev/null \
	        || { tail -5 $(FLOW_LOGS)/clock_$${mode}_$${corner}_signoff.log; exit 1; }; \
	    fi; \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$${corner} \
	      CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) CLOCK_REPORT_SDC=$(MODE_SDC_DIR)/vrx_$${mode}.sdc \
	      CLOCK_REPORT_CORNER=$${corner} CLOCK_REPORT_SIGNOFF_FIGURES=$$figures CLOCK_REPORT_SIGNOFF_NOTE="$$note" \
	      CLOCK_REPORT_FILE=$$report > /dev/null \
	      || { tail -5 $(FLOW_LOGS)/clock_$${mode}_$${corner}.log; exit 1; }; \
	    cat $$report >> $(CLOCK_REPORT); \
	    echo >> $(CLOCK_REPORT); \
	  done; \
	done; \
	cat $(CLOCK_REPORT); \
	if [ "$(CLOCK_JUDGE)" = 1 ]; then \
	  python3 flow/clock_limits.py $(CLOCK_REPORT) --insertion $(CLOCK_INSERTION_PS) --skew $(CLOCK_SKEW_PS) \
	    --signoff $$([ -n "$$signoff" ] && echo expected || echo none) --pending $(PENDING); \
	fi

# the judge of the clock report fails on a figure over its limit, on either side, a missing section, a
# row that it cannot read, and a report without the sign-off parasitics where they were expected; each
# case must name its fault
CLOCK_LIMIT_CASES = over:none short:none garbled:none signoff_missing:expected signoff_garbled:expected \
  signoff_over:expected

clock-limits-cases:
	for case in $(CLOCK_LIMIT_CASES); do \
	  name=$${case%:*}; \
	  output=$$(python3 flow/clock_limits.py tests/cases/clock_report_$$name.txt --insertion $(CLOCK_INSERTION_PS) \
	    --skew $(CLOCK_SKEW_PS) --signoff $${case#*:} --pending /dev/null) && { echo "clock limits: $$name passed"; exit 1; }; \
	  echo "$$output" | grep -E '^CLOCK (FAIL|ERROR) ' | sed "s/^/$$name: /" | grep . \
	    || { echo "clock limits: $$name failed without naming its fault"; exit 1; }; \
	done
	python3 flow/clock_limits.py tests/cases/clock_report_over.txt --insertion $(CLOCK_INSERTION_PS) \
	  --skew $(CLOCK_SKEW_PS) --signoff none --pending /dev/null | grep -F 'CLOCK FAIL core_clk insertion full slow: 391.0 ps'
	for fault in 'core_clk insertion full slow: 383.4 ps' 'core_clk skew lite fast: 62.0 ps'; do \
	  python3 flow/clock_limits.py tests/cases/clock_report_signoff_over.txt --insertion $(CLOCK_INSERTION_PS) \
	    --skew $(CLOCK_SKEW_PS) --signoff expected --pending /dev/null | grep -F "CLOCK FAIL $$fault" || exit 1; \
	done

# hand-off views of the final layout: GDS, LEF abstract, netlist, and at the slow, typical and fast
# corners Liberty of each functional mode, SPEF and the constraints of every mode as flat files whose
# port delays are numbers
HANDOFF_DIR = $(BUILD_DIR)/handoff
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/$(DESIGN)/base
HANDOFF_CORNERS = slow typical fast
FUNCTIONAL_MODES = full lite
HANDOFF_VIEWS = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP).$(corner).lib $(DESIGN_TOP).lite.$(corner).lib \
    $(DESIGN_TOP).$(corner).spef $(foreach mode,$(MODES),vrx_$(mode).$(corner).sdc))

# the typical corner of the hand-off views; the macros have only a typical view
TYPICAL_LIB_FILES = $(foreach vt,$(SYNTH_VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(MACRO_LIB_FILES)

# each mode's constraints are written flat in OpenROAD, the timer of sign-off, and read back alone in
# OpenSTA on the netlist, the kit's Liberty and the SPEF, which must give the same slack in every path
# group and the same constraint checks; the timing models of full and lite are compared at each corner
# ECO=1 writes release 1.1's views from the change's build, with its constraints
ifeq ($(ECO),1)
handoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff ECO=0 BUILD_DIR=$(ECO_BUILD_DIR) MODE_SDC_DIR=$(ECO_SOURCE)/constraints
else ifeq ($(ECO),2)
handoff: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff ECO=0 BUILD_DIR=$(ECO2_BUILD_DIR) MODE_SDC_DIR=$(ECO2_SOURCE)/constraints
else
handoff: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(FUNCTIONAL_MODES); do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$${corner}_views HANDOFF_STEP=views \
	      HANDOFF_ODB=$(abspath $(RESULTS)/6_final.odb) HANDOFF_SDC=$(abspath $(MODE_SDC_DIR)/vrx_$${mode}.sdc) \
	      HANDOFF_MODE=$${mode} HANDOFF_CORNER=$${corner} HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	      TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" > /dev/null \
	      || { tail -5 $(FLOW_LOGS)/handoff_$${mode}_$${corner}_views.log; exit 1; }; \
	  done; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(MODES); do \
	    $(FLOW) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$${corner} \
	      HANDOFF_STEP=write HANDOFF_MODE=$${mode} HANDOFF_CORNER=$${corner} HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	      HANDOFF_SDC=$(MODE_SDC_DIR)/vrx_$${mode}.sdc HANDOFF_REFERENCE=$(abspath $(REPORTS))/handoff_$${mode}_$${corner}.txt \
	      TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" > /dev/null || { tail -5 $(FLOW_LOGS)/handoff_$${mode}_$${corner}.log; exit 1; }; \
	    $(FLOW) run OPENROAD_EXE=sta RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_check_$${mode}_$${corner} \
	      HANDOFF_STEP=check HANDOFF_MODE=$${mode} HANDOFF_CORNER=$${corner} HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	      HANDOFF_SDC=$(MODE_SDC_DIR)/vrx_$${mode}.sdc HANDOFF_REFERENCE=$(abspath $(REPORTS))/handoff_$${mode}_$${corner}.txt \
	      HANDOFF_SUMMARY=$(abspath $(REPORTS))/handoff_check_$${mode}_$${corner}.txt \
	      TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" > /dev/null; \
	    status=$$?; \
	    grep '^hand-off:' $(FLOW_LOGS)/handoff_check_$${mode}_$${corner}.log || tail -5 $(FLOW_LOGS)/handoff_check_$${mode}_$${corner}.log; \
	    [ $$status = 0 ] || exit 1; \
	  done; \
	done
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "hand-off: no $$view"; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  python3 flow/liberty_compare.py $(HANDOFF_DIR)/$(DESIGN_TOP).$$corner.lib $(HANDOFF_DIR)/$(DESIGN_TOP).lite.$$corner.lib \
	    --label "full and lite at the $$corner corner" || exit 1; \
	done
	ls -l $(HANDOFF_DIR)
endif

# timing of every mode at the slow and fast corners on the final database, with the parasitics that
# the sign-off command extracted from the same layout, and a short excerpt of each mode for the
# repository: make timing-reports SIGNOFF_RUN=build/signoff/vrx TITLE="..."
TIMING_SPEF_SLOW ?= $(SIGNOFF_RUN)/parasitics/SS.spef
TIMING_SPEF_FAST ?= $(SIGNOFF_RUN)/parasitics/FF.spef
TIMING_SPEF_SOURCE ?= extracted by the sign-off command in $(SIGNOFF_RUN)
TIMING_EXCERPT = signoff/reports/$(LEVEL).timing

.PHONY: timing-reports
timing-reports: $(RESULTS)/6_final.gds
	test -n "$(TITLE)"
	test -s $(SIGNOFF_RUN)/report.json
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    case $$corner in slow) spef=$(abspath $(TIMING_SPEF_SLOW));; fast) spef=$(abspath $(TIMING_SPEF_FAST));; esac; \
	    test -s $$spef || { echo "timing reports: no parasitics in $$spef"; exit 1; }; \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$${corner} \
	      TIMING_ODB=$(abspath $(RESULTS)/6_final.odb) TIMING_SDC=$(MODE_SDC_DIR)/vrx_$${mode}.sdc TIMING_MODE=$${mode} \
	      TIMING_CORNER=$${corner} TIMING_SPEF=$$spef TIMING_SPEF_SOURCE="$(TIMING_SPEF_SOURCE)" \
	      TIMING_REPORT_FILE=$(abspath $(REPORTS))/timing_$${mode}_$${corner}.rpt > /dev/null \
	      || { tail -5 $(FLOW_LOGS)/timing_$${mode}_$${corner}.log; exit 1; }; \
	  done; \
	  python3 flow/timing_excerpt.py $(REPORTS)/timing_$${mode}_slow.rpt $(REPORTS)/timing_$${mode}_fast.rpt \
	    --signoff $(SIGNOFF_RUN)/report.json --title "$(TITLE)" > $(TIMING_EXCERPT).$${mode}.txt.new || exit 1; \
	  mv $(TIMING_EXCERPT).$${mode}.txt.new $(TIMING_EXCERPT).$${mode}.txt; \
	done
	ls -l $(TIMING_EXCERPT).*.txt

# floorplan and scan targets
CHECK_ODB ?= $(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb)))

check-targets:
	test -n "$(CHECK_ODB)"
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_targets.tcl CHECK_ODB=$(abspath $(CHECK_ODB)) RUN_LOG_NAME_STEM=check_targets

# continuous integration: the flow at full size to GDS, the floorplan and scan
# targets, the routed design's own checks in each mode, the clock insertion and
# skew limits and the SLVT share
CI_ODB ?= $(RESULTS)/5_route.odb
CI_DRC_REPORT ?= $(REPORTS)/5_4_eco_drc.rpt
PENDING = signoff/pending

ci-flow: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-targets CHECK_ODB=$(abspath $(RESULTS)/5_route.odb)
	$(MAKE) --no-print-directory ci-check
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(abspath $(RESULTS)/6_final.odb)
	$(MAKE) --no-print-directory clock-limits-cases
	$(MAKE) --no-print-directory slvt-share

ci-check:
	test -s $(CI_ODB)
	status=0; \
	for mode in $(MODES); do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$${mode} \
	    CI_ODB=$(abspath $(CI_ODB)) CI_MODE=$${mode} CI_MODES="$(MODES)" CI_SDC=$(MODE_SDC_DIR)/vrx_$${mode}.sdc \
	    CI_DRC_REPORT=$(abspath $(CI_DRC_REPORT)) CI_PENDING=$(abspath $(PENDING)) CI_LEVEL=$(LEVEL) || status=1; \
	done; \
	exit $$status

# the sign-off command's early checks on the placed design
EARLY_DEF = $(RESULTS)/3_place.early.def
EARLY_OUT = $(BUILD_DIR)/signoff/early

early: $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/early_def.tcl RUN_LOG_NAME_STEM=early_def \
	  EARLY_ODB=$(abspath $(RESULTS)/3_place.odb) EARLY_DEF=$(abspath $(EARLY_DEF))
	signoff run signoff/$(LEVEL).toml --early $(EARLY_DEF) --out $(EARLY_OUT)

# engineering change of release 1.1 on the released layout: the frozen RTL, testbench, constraints and
# vector generator are copied with the patches in eco/ applied, the vectors are written again, and the
# copy is synthesized and brought into a copy of the released final database
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# the released layout is the one that the flow builds in the default build folder
RELEASED_BUILD_DIR = build/$(DESIGN)
RELEASED_RESULTS = $(RELEASED_BUILD_DIR)/flow/results/asap7/$(DESIGN)/base

# new flops go to the end of a chain of their own domain that ends in the register block
ECO_CHAINS = --chain 'u_regs.u_interrupt_sync.*=15' --chain 'u_regs.*=2'

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(ECO_FLOW_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_DIR)/vrx_scan.v) \
  SDC_FILE=$(abspath $(FLOW_SDC_FILE)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  ECO_SDC_DIR=$(abspath $(ECO_SOURCE))/constraints

.PHONY: eco-source eco-synth eco-route eco-final eco-frozen grade-source

# the speed grade's copy of the sources
grade-source: $(GRADE_SOURCE)/applied

eco-source: $(ECO_SOURCE)/applied

eco-synth: $(ECO_SYNTH_DIR)/vrx_scan.v

eco-route: $(ECO_RESULTS)/5_route.odb

eco-final: $(ECO_RESULTS)/6_final.gds

# the speed grade's copy takes release 1.1's patches, then its own, and the copy of the reset order's
# change takes those of the release it changes, then its own
ECO2_PATCHES = $(sort $(wildcard eco/reset_order/*.patch))
SOURCE_PATCHES = $(ECO_PATCHES)
$(GRADE_SOURCE)/applied: SOURCE_PATCHES = $(ECO_PATCHES) $(GRADE_PATCHES)
$(GRADE_SOURCE)/applied: $(GRADE_PATCHES)
$(ECO2_SOURCE)/applied: SOURCE_PATCHES = $(ECO_PATCHES) $(if $(GRADE),$(GRADE_PATCHES)) $(ECO2_PATCHES)
$(ECO2_SOURCE)/applied: $(if $(GRADE),$(GRADE_PATCHES)) $(ECO2_PATCHES)

$(ECO_SOURCE)/applied $(GRADE_SOURCE)/applied $(ECO2_SOURCE)/applied: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/models/*.v tb/* constraints/*.sdc model/*.py)
	test -n "$(ECO_PATCHES)" || { echo "eco: no patches in eco/"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	mkdir -p $(@D)/tests
	cp -r rtl tb constraints model $(@D)/
	cp -r tests/cases $(@D)/tests/
	for patch in $(SOURCE_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(@D) < $$patch || exit 1; \
	done
	cd $(@D) && python3 model/gen_cases.py --out tests/cases > /dev/null
	touch $@


# the released layout's scan chains on the new netlist
$(ECO_SYNTH_DIR)/vrx_scan.v: $(ECO_SYNTH_DIR)/vrx.v $(RELEASED_RESULTS)/6_final.gds flow/eco_netlist.py
	python3 flow/eco_netlist.py $(RELEASED_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/vrx.v $(ECO_CHAINS) -o $@

# the change on a copy of the released final database: the netlist update, new cells placed with
# every released cell locked, repair of the changed nets, incremental routing and fill
$(ECO_RESULTS)/5_route.odb: $(ECO_SYNTH_DIR)/vrx_scan.v $(RELEASED_RESULTS)/6_final.gds $(ECO_CHANGE_TCL) \
  flow/eco_leaves.tcl flow/eco_pin.tcl flow/eco_modes.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASED_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_released.odb
	cp $(RELEASED_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_released.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_CHANGE_TCL) RUN_LOG_NAME_STEM=5_5_eco_change \
	  ECO_NETLIST=$(abspath $(ECO_SYNTH_DIR)/vrx_scan.v) ECO_HOOKS_DIR=$(CURDIR)/flow
	grep '^eco:' $(ECO_LOGS)/5_5_eco_change.log
	cp $(ECO_RESULTS)/5_5_eco_change.odb $@
	cp $(ECO_RESULTS)/5_4_released.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	test -s $(ECO_RESULTS)/6_final.def

# the reset order of the crossings on the routed database of release 1.1 or of the grade, with the
# scripts of release 1.1's change and the flow settings of the layout that it changes
ECO2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(if $(GRADE),flow/vrx1600.mk,flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(ECO2_FLOW_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO2_SYNTH_DIR)/vrx_scan.v) \
  SDC_FILE=$(abspath $(ECO2_SOURCE)/constraints/vrx_flow.sdc) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  ECO_SDC_DIR=$(abspath $(ECO2_SOURCE))/constraints

.PHONY: eco2-source eco2-synth eco2-route eco2-final eco2-frozen

eco2-source: $(ECO2_SOURCE)/applied

eco2-synth: $(ECO2_SYNTH_DIR)/vrx_scan.v

eco2-route: $(ECO2_RESULTS)/5_route.odb

eco2-final: $(ECO2_RESULTS)/6_final.gds

$(ECO2_SYNTH_DIR)/vrx_scan.v: $(ECO2_SYNTH_DIR)/vrx.v $(ECO2_BASE_RESULTS)/6_final.gds flow/eco_netlist.py
	python3 flow/eco_netlist.py $(ECO2_BASE_RESULTS)/6_final.v $(ECO2_SYNTH_DIR)/vrx.v $(ECO_CHAINS) -o $@

$(ECO2_RESULTS)/5_route.odb: $(ECO2_SYNTH_DIR)/vrx_scan.v $(ECO2_BASE_RESULTS)/6_final.gds $(ECO_CHANGE_TCL) \
  flow/eco_leaves.tcl flow/eco_pin.tcl flow/eco_modes.tcl
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_BASE_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_4_released.odb
	cp $(ECO2_BASE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_4_released.sdc
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_CHANGE_TCL) RUN_LOG_NAME_STEM=5_5_eco_change \
	  ECO_NETLIST=$(abspath $(ECO2_SYNTH_DIR)/vrx_scan.v) ECO_HOOKS_DIR=$(CURDIR)/flow
	grep '^eco:' $(ECO2_LOGS)/5_5_eco_change.log
	cp $(ECO2_RESULTS)/5_5_eco_change.odb $@
	cp $(ECO2_RESULTS)/5_4_released.sdc $(ECO2_RESULTS)/5_route.sdc

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(ECO2_FLOW) do-finish
	$(ECO2_FLOW) do-gds
	test -s $(ECO2_RESULTS)/6_final.def

# the expected differences from the layout that the change starts from
eco2-frozen: $(ECO2_RESULTS)/6_final.gds
	python3 flow/eco_frozen.py $(ECO2_BASE_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def \
	  -o signoff/$(DESIGN)$(GRADE)_eco2_frozen.toml --target "eco2-frozen$(if $(GRADE), GRADE=$(GRADE))"

# release 1.0's synthesized netlist, stage databases, final netlist and DEF with their SHA-1, as its
# release run recorded them (run 32): a release run of 1.1 builds 1.0 first and compares, so that 1.0
# stays buildable. make released-sha1 writes the list from the released build
RELEASED_SHA1 = signoff/release-1.0.sha1
RELEASED_SHA1_FILES = synth/$(DESIGN).v $(addprefix flow/results/asap7/$(DESIGN)/base/,1_synth.odb \
  2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_floorplan.odb 3_1_place_gp_skip_io.odb \
  3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
  5_3_fillcell.odb 5_route.odb 6_final.odb 6_final.v 6_final.def)

.PHONY: released-sha1 released-identity

released-sha1: $(RELEASED_RESULTS)/6_final.gds
	{ echo "# release 1.0's build files under build/$(DESIGN) and their SHA-1, written by make released-sha1"; \
	  cd $(RELEASED_BUILD_DIR) && sha1sum $(RELEASED_SHA1_FILES); } > $(RELEASED_SHA1).new
	mv $(RELEASED_SHA1).new $(RELEASED_SHA1)

# every listed file must be there with its SHA-1; an empty list or a line out of format fails too
released-identity: $(RELEASED_RESULTS)/6_final.gds
	grep -v '^#' $(abspath $(RELEASED_SHA1)) | (cd $(RELEASED_BUILD_DIR) && sha1sum --strict --quiet -c -)
	echo "released-identity: $$(grep -vc '^#' $(RELEASED_SHA1)) files of release 1.0 have their recorded SHA-1"

# release 1.1's synthesized and scan netlists, its databases from the change on, final netlist and DEF
# with their SHA-1, as its release run recorded them (run 35): the speed grade's release run builds
# release 1.1 and compares. make eco-sha1 writes the list from the change's build
ECO_SHA1 = signoff/release-1.1.sha1
ECO_SHA1_FILES = synth/$(DESIGN).v synth/$(DESIGN)_scan.v $(addprefix flow/results/asap7/$(DESIGN)/base/,5_5_eco_change.odb \
  5_route.odb 6_1_fill.odb 6_final.odb 6_final.v 6_final.def)

.PHONY: eco-sha1 eco-identity

eco-sha1: $(ECO_RESULTS)/6_final.gds
	{ echo "# release 1.1's build files under build/$(DESIGN)_eco and their SHA-1, written by make eco-sha1"; \
	  cd $(ECO_BUILD_DIR) && sha1sum $(ECO_SHA1_FILES); } > $(ECO_SHA1).new
	mv $(ECO_SHA1).new $(ECO_SHA1)

eco-identity: $(ECO_RESULTS)/6_final.gds
	grep -v '^#' $(abspath $(ECO_SHA1)) | (cd $(ECO_BUILD_DIR) && sha1sum --strict --quiet -c -)
	echo "eco-identity: $$(grep -vc '^#' $(ECO_SHA1)) files of release 1.1 have their recorded SHA-1"

# both releases, from a make call without the speed grade
.PHONY: releases-identity
releases-identity:
	$(MAKE) --no-print-directory released-identity eco-identity GRADE=

# release 2.0's synthesized netlist, stage databases, final netlist and DEF with their SHA-1, from a
# build whose final and routed databases, final netlist and DEF have the SHA-1 of its release run (run
# 53): a release run of 2.1 builds the grade and compares. make grade-sha1 GRADE=1600 writes the list
GRADE_SHA1 = signoff/release-2.0.sha1

.PHONY: grade-sha1 grade-identity

grade-sha1: $(GRADE_BUILD_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.gds
	test "$(GRADE)" = 1600
	{ echo "# release 2.0's build files under $(GRADE_BUILD_DIR) and their SHA-1, written by make grade-sha1"; \
	  cd $(GRADE_BUILD_DIR) && sha1sum $(RELEASED_SHA1_FILES); } > $(GRADE_SHA1).new
	mv $(GRADE_SHA1).new $(GRADE_SHA1)

grade-identity: $(GRADE_BUILD_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.gds
	test "$(GRADE)" = 1600
	grep -v '^#' $(abspath $(GRADE_SHA1)) | (cd $(GRADE_BUILD_DIR) && sha1sum --strict --quiet -c -)
	echo "grade-identity: $$(grep -vc '^#' $(GRADE_SHA1)) files of release 2.0 have their recorded SHA-1"

# the expected differences from the released layout, for the change's sign-off configuration, written
# again after every change of the patches or the stage
eco-frozen: $(ECO_RESULTS)/6_final.gds
	python3 flow/eco_frozen.py $(RELEASED_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def -o signoff/$(DESIGN)_eco_frozen.toml

# the project's own simulations and the equivalence check
include tools/checks.mk
include tools/equiv.mk
include tools/eco.mk
include formal/formal.mk

# share of SLVT cells in the final layout
SLVT_DEF ?= $(RESULTS)/6_final.def

slvt-share:
	test -s $(SLVT_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SLVT_DEF=$(abspath $(SLVT_DEF)) openroad -exit -no_init -no_splash flow/slvt_share.tcl \
	  > $(BUILD_DIR)/slvt_share.log 2>&1 || { tail -5 $(BUILD_DIR)/slvt_share.log; exit 1; }
	grep '^SLVT' $(BUILD_DIR)/slvt_share.log

# the reference model's self-checks, and the committed vectors against a fresh generation; the
# written cases of the clock limit judge and the planted faults stand beside them
model-check:
	cd model && python3 -m unittest -q
	rm -rf $(BUILD_DIR)/cases
	mkdir -p $(BUILD_DIR)/cases
	python3 model/gen_cases.py --out $(BUILD_DIR)/cases > /dev/null
	diff -r -q -x 'clock_report_*.txt' -x '*.patch' -x '*.sh' tests/cases $(BUILD_DIR)/cases

# the sign-off command's checks of the sources
SIGNOFF_THREADS ?= 4

function-check:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants$(if $(GRADE),$(comma)faults) \
	  --out $(BUILD_DIR)/signoff/function

# continuous integration: make stops at the first step that fails, so the count is printed only
# when every step has run and passed
CI_STEPS = model-check function-check sim-checks prove-reset-crossing ci-flow scan-shift early equiv \
  eco2-ci grade-ci

comma = ,

# the speed grade: its flow to GDS from release 1.1's pins with the floorplan, scan, constraint, clock
# and SLVT checks and the early sign-off, then release 2.1's steps of eco2-ci on that layout; a step
# that fails stays open where signoff/pending lists it as vrx1600/STEP or vrx1600-eco2/STEP
GRADE_CI_STEPS = ci-flow early eco2-ci

grade-ci:
	$(MAKE) --no-print-directory released-1.1
	$(MAKE) --no-print-directory grade-source GRADE=1600
	status=0; \
	for step in $(GRADE_CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step GRADE=1600 && continue; \
	  if grep -q "^$(DESIGN)1600/$$step\b" $(PENDING); then \
	    echo "grade-ci: $$step failed, open in $(PENDING)"; \
	  else \
	    echo "grade-ci: $$step failed"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the reset order's change on release 1.1 (release 1.2), or with GRADE=1600 on the grade (release 2.1):
# its configuration's checks that need no layout and the own simulations of its copy, then the change
# on the routed database with the scan, constraint, clock and SLVT checks, the scan shift and the
# equivalence of its final netlist; a step that fails stays open where signoff/pending lists it as
# LEVEL-eco2/STEP
ECO2_CI_STEPS = eco2-function-check xcheck mode-switch pool-idle xcheck-crossing eco2-final ci-check clock-report \
  slvt-share scan-shift equiv
ECO2_STEP_VARS = BUILD_DIR=$(ECO2_BUILD_DIR) SIM_SOURCE=$(ECO2_SOURCE) MODE_SDC_DIR=$(ECO2_SOURCE)/constraints \
  RTL_FILES="$(wildcard $(ECO2_SOURCE)/rtl/*.v)" SDC_FILE=$(ECO2_SOURCE)/constraints/vrx_full.sdc \
  CI_DRC_REPORT=$(abspath $(ECO2_FLOW_DIR))/reports/asap7/$(DESIGN)/base/5_5_eco_change_drc.rpt

eco2-ci: $(ECO2_SOURCE)/applied
	status=0; \
	for step in $(ECO2_CI_STEPS); do \
	  case $$step in \
	    eco2-*) $(MAKE) --no-print-directory $$step && continue ;; \
	    *) $(MAKE) --no-print-directory $$step $(ECO2_STEP_VARS) && continue ;; \
	  esac; \
	  if grep -q "^$(LEVEL)-eco2/$$step\b" $(PENDING); then \
	    echo "eco2-ci: $$step failed, open in $(PENDING)"; \
	  else \
	    echo "eco2-ci: $$step failed"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the change's copy: its configuration's bench, coverage, mutants and planted faults
eco2-function-check: $(ECO2_SOURCE)/applied
	signoff run signoff/$(LEVEL)_eco2.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants,faults \
	  --out $(ECO2_BUILD_DIR)/signoff/function

# release 1.1's patched copy: its configuration's bench, coverage, mutants and planted faults, the own
# simulations of the copy and the reset handshake of its crossings; none needs a layout
eco-function-check: $(ECO_SOURCE)/applied
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants,faults \
	  --out $(ECO_BUILD_DIR)/signoff/function
	$(MAKE) --no-print-directory sim-checks xcheck-crossing BUILD_DIR=$(ECO_BUILD_DIR) SIM_SOURCE=$(ECO_SOURCE) \
	  MODE_SDC_DIR=$(ECO_SOURCE)/constraints

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) steps ran and passed: $(CI_STEPS)"

# sign-off: every stage from synthesis to GDS, the sign-off command on the whole design in every mode,
# then the project's own checks of the layout and the simulations; each step runs whatever the others
# gave, and the target fails if any did
# RELEASE=1 applies the sign-off command's release bars, under which nothing may be open, and RECORD=1
# writes the run's figures to runs/signoff.csv in place of comparing them
# ECO=1 signs off release 1.1, the engineering change built on the released layout, with its own
# configuration, and runs the own checks on the change's build and patched sources
# GRADE=1600 signs off the speed grade, a layout of its own, with its own configuration and level
# ECO=2 signs off the reset order's change on release 1.1 (release 1.2), or with GRADE=1600 on the
# grade (release 2.1)
LEVEL = $(DESIGN)$(GRADE)
SIGNOFF_NAME = $(if $(filter 1,$(ECO)),$(DESIGN)_eco,$(if $(filter 2,$(ECO)),$(LEVEL)_eco2,$(LEVEL)))
SIGNOFF_OUT = build/signoff/$(SIGNOFF_LEVEL)
SIGNOFF_RESULTS = $(if $(filter 1,$(ECO)),$(ECO_RESULTS),$(if $(filter 2,$(ECO)),$(ECO2_RESULTS),$(RESULTS)))
SIGNOFF_STEP_VARS = $(if $(filter 1,$(ECO)),BUILD_DIR=$(ECO_BUILD_DIR) SIM_SOURCE=$(ECO_SOURCE) \
  MODE_SDC_DIR=$(ECO_SOURCE)/constraints) $(if $(filter 2,$(ECO)),BUILD_DIR=$(ECO2_BUILD_DIR) \
  SIM_SOURCE=$(ECO2_SOURCE) MODE_SDC_DIR=$(ECO2_SOURCE)/constraints)
RELEASE ?= 0
RECORD ?= 0
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_STEPS = check-targets clock-report slvt-share xcheck mode-switch pool-idle xcheck-crossing scan-shift xcheck-netlist \
  pool-idle-netlist $(if $(filter 1 2,$(ECO))$(GRADE),$(if $(filter 1,$(RELEASE)),$(SIGNOFF_RELEASE_STEPS)))

# a release run of 1.1 also shows that release 1.0 was built as released, one of the speed grade or
# of 1.2 that releases 1.0 and 1.1 were too, and one of 2.1 that the grade was as well, and each writes
# the hand-off
SIGNOFF_RELEASE_STEPS = $(if $(GRADE)$(filter 2,$(ECO)),releases-identity,released-identity) \
  $(if $(and $(GRADE),$(filter 2,$(ECO))),grade-identity) handoff

# an own step that fails stays open where signoff/pending lists it as LEVEL/STEP, but not under the
# release bars
SIGNOFF_LEVEL = $(if $(filter 1,$(ECO)),$(DESIGN)-eco,$(if $(filter 2,$(ECO)),$(LEVEL)-eco2,$(LEVEL)))

signoff: $(SIGNOFF_RESULTS)/6_final.gds $(if $(GRADE),released-1.1)
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_STEP_VARS) SIGNOFF_RUN=$(SIGNOFF_OUT) \
	    CHECK_ODB=$(abspath $(SIGNOFF_RESULTS)/5_route.odb) CLOCK_REPORT_ODB=$(abspath $(SIGNOFF_RESULTS)/6_final.odb) \
	    && continue; \
	  if [ "$(RELEASE)" != 1 ] && grep -q "^$(SIGNOFF_LEVEL)/$$step\b" $(PENDING); then \
	    echo "signoff: $$step failed, open in $(PENDING)"; \
	  else \
	    echo "signoff: $$step failed"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# a short excerpt of the last sign-off run, with the timing of each mode at each corner, for the
# repository, with the duration of each timer session against its time-out:
# make signoff-excerpt SIGNOFF_RUN=build/signoff/vrx TITLE="..."
SIGNOFF_RUN ?= $(SIGNOFF_OUT)
SIGNOFF_EXCERPT ?= signoff/reports/$(LEVEL).txt

signoff-excerpt:
	test -n "$(TITLE)"
	mkdir -p $(dir $(SIGNOFF_EXCERPT))
	python3 flow/signoff_excerpt.py $(SIGNOFF_RUN)/report.json --title "$(TITLE)" --config signoff/$(LEVEL).toml \
	  > $(SIGNOFF_EXCERPT).new
	mv $(SIGNOFF_EXCERPT).new $(SIGNOFF_EXCERPT)

.PHONY: slvt-share model-check function-check eco-function-check grade-ci eco2-ci eco2-function-check ci signoff \
  signoff-excerpt
