# formal proofs with the open tools (yosys, sby, abc)

FORMAL_DIR ?= $(BUILD_DIR)/formal
FORMAL_THREADS ?= 4

.PHONY: prove-reset-crossing

# mutant 9 of the sign-off's mutant check against the crossing reset handshake, with the rtl synchronizers
# and with synchronizers that may resolve an edge late. the bad cases, one-edge resets and a mutant that
# the ports show, must fail.
RESET_CROSSING_DIR = $(abspath $(FORMAL_DIR)/reset_crossing)
RESET_CROSSING_SOURCES = formal/reset_crossing
RESET_CROSSING_EXPECTED = prove=PASS prove_late=PASS short=FAIL observable=FAIL
RESET_CROSSING_SECONDS ?= 600
# the handshake's rtl: the project's, or that of a patched copy
RESET_CROSSING_RTL ?= rtl

prove-reset-crossing:
	for tool in yosys yosys-abc yosys-smtbmc yosys-witness yices-smt2 sby timeout; do \
	  command -v $$tool > /dev/null || { echo "prove-reset-crossing: $$tool not found"; exit 1; }; \
	done
	rm -rf $(RESET_CROSSING_DIR)
	mkdir -p $(RESET_CROSSING_DIR)/rtl $(RESET_CROSSING_DIR)/late

	yosys -q -l $(RESET_CROSSING_DIR)/rtl/mutants.log -c $(RESET_CROSSING_SOURCES)/mutants.tcl -- \
	  $(RESET_CROSSING_DIR)/rtl $(RESET_CROSSING_RTL)/vrx_sync.v $(RESET_CROSSING_RTL)/vrx_xing_reset.v
	yosys -q -l $(RESET_CROSSING_DIR)/late/mutants.log -c $(RESET_CROSSING_SOURCES)/mutants.tcl -- \
	  $(RESET_CROSSING_DIR)/late $(RESET_CROSSING_SOURCES)/sync_late.v $(RESET_CROSSING_RTL)/vrx_xing_reset.v
	for mutation in $(addprefix $(RESET_CROSSING_DIR)/,rtl/mutant rtl/observable late/mutant late/observable); do \
	  test -s $$mutation.il || { echo "prove-reset-crossing: no $$mutation.il"; exit 1; }; \
	  test "$$(wc -l < $$mutation.mutation)" = 1 && grep -q '^mutate -mode inv .* -port A -portbit 0 ' $$mutation.mutation \
	    || { echo "prove-reset-crossing: $$mutation.mutation is not exactly one inversion"; exit 1; }; \
	done
	grep -H . $(RESET_CROSSING_DIR)/rtl/*.mutation

	cp $(RESET_CROSSING_SOURCES)/reset_crossing.sby $(RESET_CROSSING_SOURCES)/miter.sv $(RESET_CROSSING_DIR)
	cd $(RESET_CROSSING_DIR) && timeout $(RESET_CROSSING_SECONDS) \
	  sby -j $(FORMAL_THREADS) -f reset_crossing.sby $(foreach case,$(RESET_CROSSING_EXPECTED),$(firstword $(subst =, ,$(case)))) \
	  > sby.log 2>&1 || true
	status=0; \
	for case in $(RESET_CROSSING_EXPECTED); do \
	  task=$${case%=*}; \
	  expected=$${case#*=}; \
	  result=$$(cut -d ' ' -f 1 $(RESET_CROSSING_DIR)/reset_crossing_$$task/status 2>/dev/null); \
	  if [ "$$result" = FAIL ] && ! grep -q 'failed assertion .* at miter.sv:' $(RESET_CROSSING_DIR)/reset_crossing_$$task/logfile.txt; then \
	    result="FAIL outside the miter's assertion"; \
	  fi; \
	  echo "reset crossing $$task: $${result:-no result} (expected $$expected)"; \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	[ $$status = 0 ] || echo "reset crossing: logs and counterexamples in $(RESET_CROSSING_DIR)"; \
	exit $$status
