# Kutztown-WCJ

TOP := wcj_top
BUILD ?= build
THREADS ?= 8

.PHONY: all
all: signoff

include tools/tools.mk
include tools/sim.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/eco.mk
include tools/checks.mk
include flow/handoff.mk

# Sign-off's function checks on the sources: the release's, and the ECO's on the patched copy
.PHONY: function eco-function
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function

eco-function: eco-sources
	signoff run signoff/$(TOP)_$(ECO).toml --only lock,design,bench,mutants,coverage -j $(THREADS) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/eco-function

# The netlist checks on the ECO's layout and, for the four-state and MBIST fault runs, on the patched RTL
ECO_CHECKS = CHECK_DEF=$(ECO_FLOW)/final/$(TOP).def CHECK_DIR=$(BUILD)/checks/$(ECO) \
  CHECK_SIZING=$(FLOW_BUILD)/floorplan/sizing.txt CHECK_NAMES_DEF=$(ECO_FLOW)/final/$(TOP).def \
  IR_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_$(ECO) SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_BUILD)/xcheck \
  FAULT_DIR=$(ECO_BUILD)/mbist-fault

# Slack of the placed and the routed design against signoff/pending. Hold
# is judged only once the clock tree is built and hold is repaired.
.PHONY: check-slack eco-check-slack
check-slack: final
	tclsh flow/check_slack.tcl place $(BUILD)/$(TOP)/place/reports signoff/pending setup
	tclsh flow/check_slack.tcl final $(BUILD)/$(TOP)/final/reports signoff/pending

eco-check-slack: eco-final
	tclsh flow/check_slack.tcl place $(BUILD)/$(TOP)/place/reports signoff/pending setup
	tclsh flow/check_slack.tcl final $(ECO_FLOW)/final/reports signoff/pending

# Continuous integration of the release: every step runs, and the last line counts them
# The release's RTL and testbench are frozen as released 1.1, so the function checks run on the ECO's patched
# copy; the base flow, the ECO and the netlist checks run on the layouts.
CI_STEPS := eco-function route gds eco-gds check-names eco-check-slack check-floorplan check-targets scan-sim \
  mbist-sim mbist-fault early xcheck eco-equiv
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started at $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECKS); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of the release's routed design and of the ECO's, then the project's own checks on the ECO's
# Every step runs, and the last line counts them.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, after a change that moves the figures.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: gds eco-gds sram-liberty
	@failed=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	signoff run signoff/$(TOP)_$(ECO).toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for check in scan-sim mbist-sim check-targets ir-report xcheck; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 7 steps failed"; \
	test $$failed -eq 0

# Run the whole sign-off first where the ECO's report is missing, since the hand-off reads it
$(BUILD)/signoff/$(TOP)_$(ECO)/report.json:
	$(MAKE) --no-print-directory signoff
