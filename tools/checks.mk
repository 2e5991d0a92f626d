# Checks of the final netlist

# The layout to check, the placed design until the routed one exists
CHECK_DEF ?= $(BUILD)/$(TOP)/place/$(TOP).def
CHECK_STAGE = $(notdir $(patsubst %/,%,$(dir $(CHECK_DEF))))
CHECK_DIR ?= $(BUILD)/checks/$(CHECK_STAGE)
CHECK_NETLIST = $(CHECK_DIR)/$(TOP).v
CHECK_CHAINS = $(CHECK_DIR)/chains.txt

# Open items, which a missed target may stand in
CHECK_PENDING ?= signoff/pending

# The floorplan's sizing and the database of the same flow run as the DEF
CHECK_SIZING ?= $(dir $(CHECK_DEF))../floorplan/sizing.txt
CHECK_ODB ?= $(CHECK_DEF:.def=.odb)

# Sign-off's run of the final layout, and the flow's own drop estimate until that exists
IR_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
IR_ESTIMATE_DIR ?= $(BUILD)/$(TOP)/ir/reports

# The kit's cell models carry RVT names only, so a copy of them for each flavour in use is built outside the tree
CHECK_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CHECK_CELLS := $(foreach vt,$(FLOW_VT),$(BUILD)/checks/cells/cells_$(vt).v)
CHECK_SRAM_MODELS := rtl/sram_models/fakeram_256x128.sv rtl/sram_models/fakeram_256x64.sv rtl/sram_models/fakeram7_64x256.sv

$(BUILD)/checks/cells/cells_%.v: $(CHECK_KIT_MODELS)
	@test -n "$(CHECK_KIT_MODELS)" || { echo "checks: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(subst VT,,$*)/g' $(CHECK_KIT_MODELS) > $@.tmp
	@mv $@.tmp $@

# Write the netlist without taps and fill, and trace the chains in the layout, unless both are newer than the layout
# $(1) target
define check_export
	@test -f $(CHECK_DEF) || { echo "$(1): no layout $(CHECK_DEF)"; echo "$(1): FAIL"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@if [ ! -f $(CHECK_NETLIST) ] || [ $(CHECK_DEF) -nt $(CHECK_CHAINS) ] || [ flow/export_netlist.tcl -nt $(CHECK_CHAINS) ]; then \
	  echo "$(1): writing the netlist of $(CHECK_DEF)"; \
	  rm -f $(CHECK_CHAINS); \
	  CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_CHAINS=$(CHECK_CHAINS) \
	    $(PNR_RUN) flow/export_netlist.tcl > $(CHECK_DIR)/export.log 2>&1; status=$$?; \
	  grep '^export:' $(CHECK_DIR)/export.log; \
	  if [ $$status -ne 0 ]; then rm -f $(CHECK_CHAINS); tail -5 $(CHECK_DIR)/export.log; echo "$(1): FAIL"; exit 1; fi; \
	fi
endef

# The simulator in four states, from unknown, with the timing checks of the cell models off
CHECK_SIM = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --cache $(CHECK_DIR)/cache -nospecify --seed 1 \
	$(CHECK_CELLS) $(CHECK_SRAM_MODELS) $(CHECK_NETLIST)

# Run one bench on the netlist; the bench's verdict line decides, because a failed check does not stop the bench
# $(1) target, $(2) bench, $(3) verdict word, $(4) plusargs
define check_sim
	$(call check_export,$(1))
	@echo "$(1): $(2) on $(CHECK_NETLIST)"
	@start=$$(date +%s); $(CHECK_SIM) tb/$(2).sv --top $(2) $(4) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^$(2):' $(CHECK_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s, log in $(CHECK_DIR)/$(1).log"; \
	if [ $$status -eq 0 ] && grep -qx '$(3) PASS' $(CHECK_DIR)/$(1).log; then echo "$(1): PASS"; \
	else grep -v '^$(2):' $(CHECK_DIR)/$(1).log | tail -5; echo "$(1): FAIL"; exit 1; fi
endef

.PHONY: scan-sim mbist-sim check-targets ir-report netlist-checks

scan-sim: $(CHECK_CELLS)
	$(call check_sim,scan-sim,scan_tb,SCAN,+chains=$(CHECK_CHAINS))

mbist-sim: $(CHECK_CELLS)
	$(call check_sim,mbist-sim,mbist_tb,MBIST,)

# Measure the layout, judge the clock tree at the port registers once there is one, and hold each figure to its target
check-targets:
	@test -f $(CHECK_DEF) || { echo "check-targets: no layout $(CHECK_DEF)"; echo "check-targets: FAIL"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@echo "check-targets: measuring $(CHECK_DEF)"
	@rm -f $(CHECK_DIR)/clock_check.txt
	@CHECK_DEF=$(CHECK_DEF) CHECK_SIZING=$(CHECK_SIZING) CHECK_FIGURES=$(CHECK_DIR)/figures.txt \
	  $(PNR_RUN) flow/target_figures.tcl > $(CHECK_DIR)/figures.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/figures.log; echo "check-targets: FAIL"; exit 1; }
	@grep '^figures:' $(CHECK_DIR)/figures.log
	@if grep -qx 'clock_tree 1' $(CHECK_DIR)/figures.txt; then \
	  parasitics=$$(grep -qx 'routed 1' $(CHECK_DIR)/figures.txt && echo extracted || echo placement); \
	  echo "check-targets: judging the clock tree of $(CHECK_ODB), $$parasitics parasitics"; \
	  FLOW_IN=$(CHECK_ODB) FLOW_CORNERS="$(TIMING_CORNERS)" CHECK_PARASITICS=$$parasitics \
	    CHECK_REPORT=$(CHECK_DIR)/clock_check.txt $(PNR_RUN) flow/check_clock.tcl > $(CHECK_DIR)/clock_check.log 2>&1; \
	  grep '^clock:' $(CHECK_DIR)/clock_check.log; \
	fi
	@tclsh flow/check_targets.tcl $(CHECK_DIR)/figures.txt $(CHECK_DIR)/clock_check.txt $(CHECK_PENDING)

# Estimate the drop of the layout's database with the flow's own script, into the checks' folder
CHECK_BUMPS ?= $(dir $(CHECK_DEF))../power
.PHONY: ir-estimate
ir-estimate:
	@test -f $(CHECK_ODB) || { echo "ir-estimate: no database $(CHECK_ODB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/ir-estimate
	@FLOW_IN=$(CHECK_ODB) FLOW_OUT=$(CHECK_DIR)/ir-estimate BUMP_DIR=$(CHECK_BUMPS) \
	  $(PNR_RUN) flow/ir.tcl > $(CHECK_DIR)/ir-estimate/ir.log 2>&1 || { tail -5 $(CHECK_DIR)/ir-estimate/ir.log; exit 1; }
	@grep '^ir:' $(CHECK_DIR)/ir-estimate/ir.log

# Write the hand-off IR report at 1.25 times the workload's power
ir-report:
	@test -f $(CHECK_DEF) || { echo "ir-report: no layout $(CHECK_DEF)"; echo "ir-report: FAIL"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@tclsh flow/ir_report.tcl $(IR_SIGNOFF_DIR) $(IR_ESTIMATE_DIR) $(CHECK_DEF) $(CHECK_DIR)/ir_report.txt $(CHECK_PENDING)

# All four, each run even when another fails
netlist-checks:
	@failed=0; \
	for check in scan-sim mbist-sim check-targets ir-report; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "netlist-checks: $$failed of 4 failed"; \
	test $$failed -eq 0
