# equivalence of the last netlist with the rtl

EQCHECK ?= eqcheck
EQUIV_PYTHON ?= python3
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 780
EQUIV_TOP = vrx_top
EQUIV_IN = $(EQUIV_DIR)/in
EQUIV_LIBS = $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)

# every clock port; the core clock is made from the first two inside u_clocks
EQUIV_CLOCKS = core_pll_clk serdes_clk mac_clk fab_clk apb_clk scan_clk

# the scan chains exist only in the layout, so their outputs are left out on
# both sides and the scan enable is held off

# the clock tree step copies clock gates whose registers spread along the
# strip; the checker takes gates for registers and finds no partner for the
# copies in the reference, so each copy is folded back into its gate, after a
# check that its clock, enable and test enable come from the gate's own
# drivers through buffers and inverter pairs
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en=0

# the final netlist, unless a stage has been run again since, or the one given
EQUIV_NETLIST ?=
EQUIV_FINAL = $(RESULTS)/6_final.v
EQUIV_ODBS = $(wildcard $(RESULTS)/[1-4]_[a-z]*.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)

# a gate with two inputs swapped, for the check's own test
EQUIV_FAULT ?= u_regs.u_xing_reset._088_ A1 B

.PHONY: equiv equiv-inputs equiv-fault

equiv: equiv-inputs
	$(call equiv_run,net.v,job.yaml,report.json,0)

# must end in a difference
equiv-fault: equiv-inputs
	$(EQUIV_PYTHON) tools/equiv_netlist.py --top $(EQUIV_TOP) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --merge-gate-copies $(addprefix --liberty ,$(SYNTH_LIB_FILES)) --swap-pins $(EQUIV_FAULT) $(EQUIV_DIR)/flow.v $(EQUIV_IN)/net_fault.v
	$(call equiv_run,net_fault.v,job_fault.yaml,report_fault.json,1)

equiv-inputs:
	test -n "$(EQUIV_DIR)"
	rm -rf $(EQUIV_IN) $(EQUIV_DIR)/synth $(EQUIV_DIR)/flow.v
	mkdir -p $(EQUIV_IN) $(EQUIV_DIR)/synth
	if [ -f $(SYNTH_DIR)/settings ] && ! grep -qx 'LANES=$(LANES)' $(SYNTH_DIR)/settings; then \
	  echo "the netlist has $$(cat $(SYNTH_DIR)/settings), the reference LANES=$(LANES)"; exit 1; \
	fi

# netlist
	odb=$(if $(EQUIV_ODBS),$$(ls -t $(EQUIV_ODBS) | head -1)); \
	if [ -n "$(EQUIV_NETLIST)" ]; then \
	  cp $(EQUIV_NETLIST) $(EQUIV_DIR)/flow.v && echo "netlist: $(EQUIV_NETLIST)"; \
	elif [ -f $(EQUIV_FINAL) ] && { [ -z "$$odb" ] || ! [ $$odb -nt $(EQUIV_FINAL) ]; }; then \
	  cp $(EQUIV_FINAL) $(EQUIV_DIR)/flow.v && echo "netlist: $(EQUIV_FINAL)"; \
	elif [ -n "$$odb" ]; then \
	  EQUIV_ODB=$$odb EQUIV_NETLIST=$(abspath $(EQUIV_DIR))/flow.v \
	    $(OPENROAD_EXE) -no_splash -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }; \
	  echo "netlist: written from $$odb"; \
	else \
	  echo "no netlist or database of the flow in $(RESULTS)"; exit 1; \
	fi
	test -s $(EQUIV_DIR)/flow.v
	$(EQUIV_PYTHON) tools/equiv_netlist.py --top $(EQUIV_TOP) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --merge-gate-copies $(addprefix --liberty ,$(SYNTH_LIB_FILES)) $(EQUIV_DIR)/flow.v $(EQUIV_IN)/net.v

# reference
	$(GATESYN) ref --top $(EQUIV_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_IN)/ref.findings \
	  -o $(EQUIV_IN)/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# stages of the same synthesis as the flow's
	SYNTH_DIR=$(EQUIV_DIR)/synth \
	SYNTH_THREADS=$(EQUIV_THREADS) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath $(SDC_FILE)) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	LANES=$(LANES) \
	EQUIV_STAGES=$(EQUIV_IN)/stages \
	EQUIV_SYNTH_SCRIPT=tools/synth.tcl \
	$(GATESYN) tools/equiv_stages.tcl > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	test -s $(EQUIV_IN)/stages/ladder.txt
	cmp -s $(EQUIV_DIR)/synth/vrx.v $(SYNTH_DIR)/vrx.v \
	  || echo "stages: from a synthesis that differs from $(SYNTH_DIR)/vrx.v, so they guide less"

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the inputs one below
define equiv_run
	$(EQUIV_PYTHON) tools/equiv_job.py write --job $(EQUIV_DIR)/$(2) --top $(EQUIV_TOP) \
	  --reference in/ref.v --netlist in/$(1) --lib $(abspath $(EQUIV_LIBS)) --clock $(EQUIV_CLOCKS) \
	  --constant $(EQUIV_CONSTANTS) --hints in/stages --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	  --report $(3) --log $(basename $(2)).log
	cd $$(realpath $(EQUIV_DIR)) && rm -f $(3) && \
	  { $(EQCHECK) --config $(2) > $(basename $(2)).out 2>&1; status=$$?; \
	    grep -E 'diagnosis|Verdict' $(basename $(2)).out | cut -c1-400 | tail -12; \
	    $(EQUIV_PYTHON) $(CURDIR)/tools/equiv_job.py judge --report $(3) --status $$status --expect $(4); }
endef
