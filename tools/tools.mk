# Tools

# The flow's settings also name the cells that synthesis keeps out and keeps
include flow/config.mk

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# The router runs the flow's Tcl stages in batch, each with the router's own settings
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
export FLOW_ROUTER_SETTINGS := tools/router_settings.tcl

# Synthesis at the slow corner
SYNTH_DIR := $(BUILD)/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
WINDOW_DEPTH ?= 16
SYNTH_PARAMETERS ?= WINDOW_DEPTH=$(WINDOW_DEPTH)
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT ?= high
SYNTH_DONT_USE = $(filter-out ICG*,$(FLOW_DONT_USE))
SYNTH_SETTINGS := $(SYNTH_DIR)/settings.txt

# Rewrite the settings file only when a setting changes, so that make redoes synthesis then
$(shell mkdir -p $(SYNTH_DIR); echo '$(SYNTH_RTL) $(SYNTH_PARAMETERS) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS)' > $(SYNTH_SETTINGS).new; \
  cmp -s $(SYNTH_SETTINGS).new $(SYNTH_SETTINGS) && rm $(SYNTH_SETTINGS).new || mv $(SYNTH_SETTINGS).new $(SYNTH_SETTINGS))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_RTL) constraints/func.sdc tools/synth.tcl $(SYNTH_SETTINGS)
	rm -f $@
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E 'FLOW-04[0-9]|PROOF' $(SYNTH_DIR)/synth.log || true

include tools/equiv.mk
