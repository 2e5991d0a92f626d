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
include tb/unit/destage.mk
include flow/flow.mk
include flow/eco.mk
include tools/checks.mk
include flow/handoff.mk

# Sign-off's function checks on the sources
.PHONY: function
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function

# Slack of the placed and the routed design against signoff/pending. Hold
# is judged only once the clock tree is built and hold is repaired.
.PHONY: check-slack
check-slack: final
	tclsh flow/check_slack.tcl place $(BUILD)/$(TOP)/place/reports signoff/pending setup
	tclsh flow/check_slack.tcl final $(BUILD)/$(TOP)/final/reports signoff/pending

# Continuous integration: every step runs, and the last line counts them
ROUTED_DEF := $(BUILD)/$(TOP)/final/$(TOP).def
CI_STEPS := function unit-window route gds check-names check-slack check-floorplan check-targets scan-sim mbist-sim mbist-fault \
  early xcheck equiv
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started at $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step CHECK_DEF=$(ROUTED_DEF); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of the routed design, then the project's own checks on it
# Every step runs, and the last line counts them.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, after a change that moves the figures.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := scan-sim mbist-sim check-targets ir-report xcheck
.PHONY: signoff
signoff: gds sram-liberty
	@failed=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DEF=$(ROUTED_DEF) || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 6 steps failed"; \
	test $$failed -eq 0

# Run the whole sign-off first where its report is missing, since the hand-off reads it
$(BUILD)/signoff/$(TOP)/report.json:
	$(MAKE) --no-print-directory signoff
