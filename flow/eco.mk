# Functional ECO on a routed database

# An ECO is named on make's command line (ECO=NAME). Its changes stand as patches eco/NAME_rtl.patch and
# eco/NAME_bench.patch, applied to a copy so that the frozen sources stay as they are, and it starts from
# ECO_START, by default the routed database that the flow builds from the frozen sources. Its own sign-off
# configuration, signoff/wcj_top_NAME.toml, holds the layout to the start by a [frozen] table.
ECO ?=
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/$(ECO)_rtl.patch eco/$(ECO)_bench.patch)
ECO_FROZEN := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') design.json \
  $(wildcard tb/*.sv)

.PHONY: eco-named
eco-named:
	@test -n "$(ECO)" -a -n "$(ECO_PATCHES)" || { echo "eco: give ECO=NAME with eco/NAME_rtl.patch in the tree"; exit 1; }

# Copy the sources, patch them and point the copy's design.json at the copy
# The copy is made aside and synchronised by content, so that files that come out the same keep their dates.
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_FROZEN) flow/eco_sources.py | eco-named
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	cp -r rtl tb design.json $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; done
	python3 flow/eco_sources.py $(ECO_BUILD)/src.new $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new
	touch $@
	@echo "eco: sources of $(ECO) patched in $(ECO_SRC)"

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

# Synthesize the patched RTL with the frozen script and settings, on the thread count of the release build
# (8) so that the logic that the patch leaves alone maps as it did there
ECO_SYNTH_THREADS ?= 8
# The patch changes files and adds none, so the copy's RTL is the release's list in the copy's folder
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH := $(ECO_BUILD)/$(TOP)/synth/$(TOP).v

# A fingerprint of the patched RTL, renewed only when its content changes, so that a change of the bench alone
# leaves synthesis and the layout as they are
$(ECO_BUILD)/rtl.sha: $(ECO_SRC)/design.json
	@cat $(ECO_RTL) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SYNTH): $(ECO_BUILD)/rtl.sha tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) SYNTH_RTL="$(ECO_RTL)" THREADS=$(ECO_SYNTH_THREADS)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# Changed cones: the start's routed netlist against the patched one
ECO_FLOW := $(ECO_BUILD)/$(TOP)
ECO_CHANGES := $(ECO_FLOW)/changes.txt
ECO_START ?= $(FLOW_BUILD)/final/$(TOP).odb
ECO_START_DEF ?= $(ECO_START:.odb=.def)
ECO_CELL_VIEWS = $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(vt))_1x_220121a.lef \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The start's netlist as the layout holds it, so that logic is reused only where the layout has it
$(ECO_FLOW)/start.v: $(ECO_START) flow/eco_netlist.tcl
	mkdir -p $(@D)
	FLOW_IN=$(ECO_START) ECO_NETLIST=$@ $(PNR_RUN) flow/eco_netlist.tcl > $(ECO_FLOW)/start.log 2>&1 \
	  || (tail -5 $(ECO_FLOW)/start.log; false)
	grep '^eco_netlist:' $(ECO_FLOW)/start.log

$(ECO_CHANGES): $(ECO_FLOW)/start.v $(ECO_SYNTH) $(ECO_START_DEF) flow/eco_cones.py
	mkdir -p $(@D)
	python3 flow/eco_cones.py $(ECO_FLOW)/start.v $(ECO_SYNTH) $(ECO_START_DEF) $(ECO_CELL_VIEWS) -o $@.new \
	  > $(ECO_FLOW)/cones.log 2>&1 || (tail -5 $(ECO_FLOW)/cones.log; false)
	grep -v '^eco_cones: changed' $(ECO_FLOW)/cones.log
	mv $@.new $@

# Carry the changed logic into the routed database, place it and route it
$(ECO_FLOW)/patch/$(TOP).odb: $(ECO_START) $(ECO_CHANGES) flow/eco_patch.tcl flow/eco_place.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	FLOW_IN=$(ECO_START) FLOW_OUT=$(@D) ECO_CHANGES=$(ECO_CHANGES) $(PNR_RUN) flow/eco_patch.tcl > $(@D)/patch.log 2>&1 \
	  || (tail -30 $(@D)/patch.log; false)
	grep '^eco:' $(@D)/patch.log | grep -v 'moves from' || true

.PHONY: eco-changes eco-patch
eco-changes: $(ECO_CHANGES)
eco-patch: $(ECO_FLOW)/patch/$(TOP).odb

# Repair timing and slew on the extracted wires, then fill and report as the flow's final stage does
$(ECO_FLOW)/repair/$(TOP).odb: $(ECO_FLOW)/patch/$(TOP).odb flow/eco_repair.tcl flow/eco_place.tcl flow/report_timing.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	FLOW_IN=$< FLOW_OUT=$(@D) FLOW_CORNERS="$(TIMING_CORNERS)" FLOW_MODES="$(TIMING_MODES)" \
	  $(PNR_RUN) flow/eco_repair.tcl > $(@D)/repair.log 2>&1 || (tail -30 $(@D)/repair.log; false)
	grep -E '^eco(_repair)?:' $(@D)/repair.log || true

$(ECO_FLOW)/final/$(TOP).odb: $(ECO_FLOW)/repair/$(TOP).odb flow/final.tcl flow/report_timing.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	FLOW_IN=$< FLOW_OUT=$(@D) FLOW_CORNERS="$(TIMING_CORNERS)" FLOW_MODES="$(TIMING_MODES)" \
	  $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; false)
	grep -E '^final:' $(@D)/final.log || true

# GDS of the ECO's layout, streamed and merged as the flow's
$(ECO_FLOW)/final/$(TOP).gds: $(ECO_FLOW)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW)/final/$(TOP).def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(ECO_FLOW)/final/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/final/gds.log; false)
	grep '^gds:' $(ECO_FLOW)/final/gds.log

.PHONY: eco-repair eco-final eco-gds
eco-repair: $(ECO_FLOW)/repair/$(TOP).odb
eco-final: $(ECO_FLOW)/final/$(TOP).odb
eco-gds: $(ECO_FLOW)/final/$(TOP).gds

# Prove the ECO's routed netlist equal to the patched RTL, with the hints of the patched synthesis
# The layout and the netlist are taken as built here, since the flow's own rules would rebuild them under the
# ECO's folder.
.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW)/final/$(TOP).odb $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv-proof BUILD=$(ECO_BUILD) EQUIV_STAGE=final SYNTH_RTL="$(ECO_RTL)" \
	  -o $(ECO_FLOW)/final/$(TOP).odb -o $(ECO_SYNTH)

# Function checks on the patched copy, the slack gate, and the whole sign-off of the ECO's layout with the
# project's own checks on it
ECO_CHECKS = CHECK_DEF=$(ECO_FLOW)/final/$(TOP).def CHECK_DIR=$(BUILD)/checks/$(ECO) \
  CHECK_SIZING=$(FLOW_BUILD)/floorplan/sizing.txt CHECK_NAMES_DEF=$(ECO_FLOW)/final/$(TOP).def \
  IR_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_$(ECO) SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_BUILD)/xcheck \
  FAULT_DIR=$(ECO_BUILD)/mbist-fault

.PHONY: eco-function eco-check-slack eco-signoff
eco-function: eco-sources
	signoff run signoff/$(TOP)_$(ECO).toml --only lock,design,bench,mutants,coverage -j $(THREADS) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/eco-function

eco-check-slack: eco-final
	tclsh flow/check_slack.tcl final $(ECO_FLOW)/final/reports signoff/pending

eco-signoff: eco-gds sram-liberty
	@failed=0; \
	signoff run signoff/$(TOP)_$(ECO).toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || failed=$$((failed + 1)); \
	done; \
	echo "eco-signoff: $$failed of 6 steps failed"; \
	test $$failed -eq 0
