# Hand-off views of the routed block

HANDOFF_DIR := $(BUILD)/handoff
# The layout handed off is the flow's, or with ECO=NAME that ECO's
HANDOFF_LAYOUT := $(if $(ECO),$(ECO_FLOW),$(FLOW_BUILD))
HANDOFF_WORK := $(HANDOFF_LAYOUT)/handoff
HANDOFF_ODB := $(HANDOFF_LAYOUT)/final/$(TOP).odb
HANDOFF_DEF := $(HANDOFF_LAYOUT)/final/$(TOP).def
HANDOFF_GDS := $(HANDOFF_LAYOUT)/final/$(TOP).gds
HANDOFF_FLOW_CORNERS := $(HANDOFF_LAYOUT)/final/reports/corners.txt
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func scan_shift mbist
HANDOFF_SRAM_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(TOP).v

# The whole sign-off run of the layout, whose port figures the timing models are held to
HANDOFF_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)$(if $(ECO),_$(ECO))

# The netlist simulations and the IR report write into the checks folder of the final stage
HANDOFF_CHECKS := $(BUILD)/checks/$(if $(ECO),$(ECO),final)

# Signal layers are blocked over the whole block in the abstract, and the supply pins lie on the top layer
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYER := M9

# Largest difference in ps between the model and the flat block at a port, and between the handed-off netlist,
# parasitics and constraints and the flow's final timing
HANDOFF_PORT_TOLERANCE := 1.0
HANDOFF_TIMING_TOLERANCE := 0.5

# Scenes of the timing read-back that the flow's final stage also times, each with its name there
HANDOFF_FLOW_SCENES := func_ss slow func_ff fast mbist_ss mbist_slow mbist_ff mbist_fast

# The resets are bounded by set_max_delay without clock latency, which a timing model does not carry
HANDOFF_PORTS_NOT_HELD := rst_n trst_n

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.odb .def .gds .lef .v _phys.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
  $(addprefix $(HANDOFF_DIR)/,scan_chains.txt mbist_access.txt ir_report.txt scan_sim.log mbist_sim.log)
HANDOFF_READBACKS := $(addprefix $(HANDOFF_WORK)/,lef.pass timing.pass equiv.pass) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty_$(corner).pass)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt
	@sed -n '/^Read back/,/^$$/p' $<
	@echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Run one script of the router's in batch, with its log in the working folder
# $(1) script, $(2) log name, $(3) settings for the script
define handoff_run
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)
	@echo "handoff: $(2) started at $$(date +%T)"
	@start=$$(date +%s); $(3) HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" \
	  $(PNR_RUN) flow/handoff/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1; status=$$?; \
	grep '^handoff:' $(HANDOFF_WORK)/$(2).log; \
	echo "handoff: $(2) took $$(( $$(date +%s) - start )) s, log in $(HANDOFF_WORK)/$(2).log"; \
	if [ $$status -ne 0 ]; then grep -v '^handoff:' $(HANDOFF_WORK)/$(2).log | tail -5; exit 1; fi
endef

# Copy the layout as the flow finished it; the DEF is written with the database
$(HANDOFF_DIR)/$(TOP).odb: $(HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(TOP).def: $(HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $(HANDOFF_DEF) $@
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Simulate scan shift and MBIST on the netlist of the final layout, and keep their logs
$(HANDOFF_DIR)/scan_sim.log: $(HANDOFF_ODB)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-sim CHECK_DEF=$(HANDOFF_DEF) CHECK_DIR=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/scan-sim.log $@
$(HANDOFF_DIR)/mbist_sim.log: $(HANDOFF_ODB) $(HANDOFF_DIR)/scan_sim.log
	$(MAKE) --no-print-directory mbist-sim CHECK_DEF=$(HANDOFF_DEF) CHECK_DIR=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/mbist-sim.log $@

# Write the netlists and the chain description, and check that the simulated netlist is the one handed over
# The simulations take their netlist from the DEF, which declares the same wires in another order.
$(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP)_phys.v $(HANDOFF_DIR)/scan_chains.txt &: $(HANDOFF_ODB) $(HANDOFF_DIR)/scan_sim.log \
    constraints/scan_shift.sdc flow/handoff/netlist.tcl
	$(call handoff_run,netlist,netlist,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_PHYS_NETLIST=$(HANDOFF_DIR)/$(TOP)_phys.v HANDOFF_CHAINS=$(HANDOFF_DIR)/scan_chains.txt \
	  CHECK_CHAINS=$(HANDOFF_CHECKS)/chains.txt HANDOFF_SHIFT_SDC=constraints/scan_shift.sdc)
	@for file in $(HANDOFF_NETLIST) $(HANDOFF_CHECKS)/$(TOP).v; do \
	  grep -v '^ *wire ' $$file > $(HANDOFF_WORK)/$$(basename $$(dirname $$file)).body; \
	  grep '^ *wire ' $$file | sort > $(HANDOFF_WORK)/$$(basename $$(dirname $$file)).wires; \
	done
	@cmp -s $(HANDOFF_WORK)/handoff.body $(HANDOFF_WORK)/$(notdir $(HANDOFF_CHECKS)).body \
	  && cmp -s $(HANDOFF_WORK)/handoff.wires $(HANDOFF_WORK)/$(notdir $(HANDOFF_CHECKS)).wires \
	  || { echo "handoff: FAIL $(HANDOFF_NETLIST) is not the netlist that the simulations ran ($(HANDOFF_CHECKS)/$(TOP).v)"; exit 1; }
	@rm -f $(HANDOFF_WORK)/handoff.body $(HANDOFF_WORK)/$(notdir $(HANDOFF_CHECKS)).body $(HANDOFF_WORK)/handoff.wires \
	  $(HANDOFF_WORK)/$(notdir $(HANDOFF_CHECKS)).wires
	@echo "handoff: the simulated netlist equals $(HANDOFF_NETLIST) but for the order of its wire declarations"

# Take the functional constraints without the port drivers for the timing models
# write_timing_model counts a driving cell into every arc from the clock port, so the models are written without one.
$(HANDOFF_WORK)/func_model.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	@test $$(grep -c '^set_driving_cell ' $<) -gt 0 || { echo "handoff: FAIL $< sets no driving cell"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@.new
	@! grep -q 'set_driving_cell' $@.new || { echo "handoff: FAIL $@ still sets a driving cell"; exit 1; }
	mv $@.new $@

# Extract each corner and write its timing model, each in a session of its own
# With several corners loaded, a model takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/ports_%.txt: $(HANDOFF_ODB) $(HANDOFF_WORK)/func_model.sdc \
    flow/handoff/corner.tcl flow/handoff/ports.tcl $(FLOW_ROUTER_SETTINGS)
	$(call handoff_run,corner,corner_$*,HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_LIB=$(HANDOFF_DIR)/$(TOP)_$*.lib HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$*)

# Write the constraints of each mode, resolved on the routed block at the corners that the flow times
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_ODB) $(HANDOFF_DIR)/$(TOP)_ss.spef flow/handoff/sdc.tcl \
    $(FLOW_ROUTER_SETTINGS)
	$(call handoff_run,sdc,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef \
	  HANDOFF_SDC_CORNERS="$(TIMING_CORNERS)" HANDOFF_SDC_OUT=$@)

# Time the ports as the flow does, at the slow corner under the handed-off functional constraints
$(HANDOFF_WORK)/flow_ports_ss.txt: $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_ss.spef flow/handoff/sdc.tcl flow/handoff/ports.tcl
	$(call handoff_run,sdc,flow_ports_ss,HANDOFF_MODE=func HANDOFF_SDC=$< HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef HANDOFF_SDC_CORNERS=slow HANDOFF_FLOW_PORTS=$@)

# Read back the abstract: hold it to the layout, then route to every pin in an empty design
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_ODB) $(BUMP_MAP) flow/handoff/lef.tcl
	$(call handoff_run,lef,lef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ HANDOFF_BLOCKED_LAYERS="$(HANDOFF_BLOCKED_LAYERS)" \
	  HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER))

$(HANDOFF_WORK)/lef.pass: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP).def $(BUMP_MAP) flow/handoff/check_lef.tcl
	$(call handoff_run,check_lef,check_lef,HANDOFF_LEF=$< HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_DEF=$(HANDOFF_DIR)/$(TOP).def \
	  HANDOFF_SIGNAL_OBS="$(HANDOFF_BLOCKED_LAYERS)" HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
	  HANDOFF_LEF_DRC=$(HANDOFF_WORK)/check_lef_drc.rpt)
	touch $@

# The functional constraints drive the inputs with a buffer of this flavour, whose cells the driven read-back loads
HANDOFF_DRIVER_VT := LVT
handoff_driver_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(HANDOFF_DRIVER_VT)_$(shell echo $(1) | tr a-z A-Z)_nldm_*.lib.gz)

# Take the whole sign-off run's port figures of each corner, from the run that judged this layout
$(HANDOFF_WORK)/signoff_ports_%.txt: $(HANDOFF_SIGNOFF_DIR)/report.json $(HANDOFF_DEF) flow/handoff/signoff_ports.py
	@mkdir -p $(@D)
	python3 flow/handoff/signoff_ports.py $(HANDOFF_SIGNOFF_DIR) func $$(echo $* | tr a-z A-Z) $(HANDOFF_DEF) $@

# Read back each timing model in a design of its own and time its ports against the flat block and sign-off
$(HANDOFF_WORK)/liberty_%.pass: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_WORK)/ports_%.txt $(HANDOFF_NETLIST) \
    $(HANDOFF_WORK)/signoff_ports_%.txt flow/handoff/check_liberty.tcl flow/handoff/ports.tcl
	$(call handoff_run,check_liberty,check_liberty_$*,HANDOFF_CORNER=$* HANDOFF_LIB=$< HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$* HANDOFF_PORT_TOLERANCE=$(HANDOFF_PORT_TOLERANCE) \
	  HANDOFF_SIGNOFF_PORTS=$(HANDOFF_WORK)/signoff_ports_$*.txt HANDOFF_DRIVER_SDC=constraints/func.sdc \
	  HANDOFF_DRIVER_LIBS="$(call handoff_driver_libs,$*)" \
	  HANDOFF_PORTS_NOT_HELD="$(HANDOFF_PORTS_NOT_HELD)" $(if $(filter ss,$*),HANDOFF_FLOW_PORTS=$(HANDOFF_WORK)/flow_ports_ss.txt))
	touch $@
$(HANDOFF_WORK)/liberty_ss.pass: $(HANDOFF_WORK)/flow_ports_ss.txt
# Keep the port tables that the read-backs compare, for the record
.PRECIOUS: $(HANDOFF_WORK)/ports_%.txt $(HANDOFF_WORK)/signoff_ports_%.txt

# Read back the netlist, parasitics and constraints in one timing session of every mode at every corner
$(HANDOFF_WORK)/timing.pass: $(HANDOFF_NETLIST) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) $(HANDOFF_ODB) flow/handoff/check_timing.tcl \
    $(FLOW_ROUTER_SETTINGS)
	$(call handoff_run,check_timing,check_timing,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_REPORT=$(HANDOFF_WORK)/timing.txt HANDOFF_FLOW_CORNERS=$(HANDOFF_FLOW_CORNERS) \
	  HANDOFF_FLOW_SCENES="$(HANDOFF_FLOW_SCENES)" HANDOFF_TIMING_TOLERANCE=$(HANDOFF_TIMING_TOLERANCE))
	touch $@

# Read back the netlist by proving it equal to the RTL, with its scan outputs taken off a copy
$(HANDOFF_WORK)/equiv.pass: $(HANDOFF_NETLIST) flow/handoff/functional.tcl
	@mkdir -p $(HANDOFF_WORK)
	tclsh flow/handoff/functional.tcl $< $(EQUIV_SCAN_OUTPUTS) $(HANDOFF_WORK)/$(TOP)_functional.v
	@$(MAKE) --no-print-directory equiv-file EQUIV_FILE=$(HANDOFF_WORK)/$(TOP)_functional.v EQUIV_FILE_DIR=$(HANDOFF_WORK)/equiv \
	  $(if $(ECO),BUILD=$(ECO_BUILD) SYNTH_RTL="$(ECO_RTL)") \
	  > $(HANDOFF_WORK)/equiv.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/equiv.log; \
	if [ $$status -eq 0 ]; then echo "handoff: equiv: PASS" | tee -a $(HANDOFF_WORK)/equiv.log; \
	else echo "handoff: equiv: FAIL" | tee -a $(HANDOFF_WORK)/equiv.log; exit 1; fi
	touch $@

# Write the MBIST access sequence from the RTL, with the results of the netlist simulation
$(HANDOFF_DIR)/mbist_access.txt: $(HANDOFF_DIR)/mbist_sim.log flow/handoff/mbist_access.tcl constraints/func.sdc \
    rtl/wcj_tap.sv rtl/wcj_mbist.sv rtl/wcj_sync.sv
	@mkdir -p $(HANDOFF_WORK)
	tclsh flow/handoff/mbist_access.tcl rtl constraints/func.sdc $< $@ > $(HANDOFF_WORK)/mbist_access.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/mbist_access.log; exit 1; }
	cat $(HANDOFF_WORK)/mbist_access.log

# Take the IR report of the final layout
$(HANDOFF_DIR)/ir_report.txt: $(HANDOFF_ODB) $(HANDOFF_SIGNOFF_DIR)/report.json flow/ir_report.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory ir-report CHECK_DEF=$(HANDOFF_DEF) CHECK_DIR=$(HANDOFF_CHECKS) IR_SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR)
	cp $(HANDOFF_CHECKS)/ir_report.txt $@

# List the views with their checksums, and the read-backs that passed
$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)
	@{ echo "Hand-off views of $(TOP), written by make handoff from $(HANDOFF_ODB)"; echo; \
	  (cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS))); echo; \
	  echo "Read back"; \
	  grep -h '^handoff: .*: PASS$$\|^handoff: .*PASS$$' $(HANDOFF_WORK)/check_lef.log $(HANDOFF_WORK)/check_timing.log \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_liberty_$(corner).log) $(HANDOFF_WORK)/equiv.log; \
	  grep -h '^handoff: liberty: ss: [0-9]* ports compared' $(HANDOFF_WORK)/check_liberty_ss.log; \
	  grep -h '^handoff: liberty: [a-z]*: against sign-off' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_liberty_$(corner).log); \
	  grep -h '^handoff: lef: routed' $(HANDOFF_WORK)/check_lef.log; \
	  grep -h "^handoff: timing: .*the flow's" $(HANDOFF_WORK)/check_timing.log; \
	  grep -H '^\(SCAN\|MBIST\) PASS$$' $(HANDOFF_DIR)/scan_sim.log $(HANDOFF_DIR)/mbist_sim.log | sed 's|^.*/||'; \
	  echo; cat $(HANDOFF_WORK)/liberty_check_ss.txt; \
	} > $@.new
	mv $@.new $@
