# Flow from the netlist to the GDS

# The settings in flow/config.mk are read with the tools' rules, ahead of this file

FLOW_BUILD := $(BUILD)/$(TOP)
export TOP
export FLOW_DIR := flow
export FLOW_SDC := constraints/func.sdc
export FLOW_NETLIST := $(SYNTH_NETLIST)
export BUMP_MAP := $(FLOW_BUILD)/bumps/bumps.csv
FLOW_COMMON := flow/open.tcl flow/save.tcl $(FLOW_SDC) $(FLOW_ROUTER_SETTINGS)

# Settings of each stage; a change redoes that stage and the ones after it
floorplan_SETTINGS := FLOW_VT MACROS PLACE_SITE FLOW_DONT_USE DIE_SIZE CORE_UTILIZATION CORE_MARGIN KEEPOUT_SIZE KEEPOUT_FEED_SIZE SIGNAL_LAYERS CLOCK_LAYERS
macros_SETTINGS := MACROS_STAGING MACROS_BANK0 MACROS_BANK1 MACROS_ASSEMBLY MACROS_GATHER MACRO_CHANNEL MACRO_ROW_GAP MACROS_WEST_STRIP MACROS_EAST_STRIP
pins_SETTINGS := PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PIN_CORNER_AVOIDANCE PIN_MIN_DISTANCE SCAN_CHAINS
taps_SETTINGS := TAP_CELL TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y
power_SETTINGS := POWER_M5 POWER_M6 POWER_M7 POWER_M8 POWER_M9 POWER_MACRO_M5 POWER_BAND SUPPLY_VOLTS
scan_swap_SETTINGS := SCAN_ENABLE SCAN_OTHER_CLOCKS SCAN_EXCLUDE CLOCK_GATE_CELL
scan_stitch_SETTINGS := SCAN_CHAINS SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT PLACE_DENSITY
place_SETTINGS := PLACE_DENSITY PORT_BUFFER CASE_PORTS PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN PLACE_KEEP_RESIZE
scan_tree_SETTINGS := SCAN_ENABLE SCAN_ENABLE_BUFFERS SCAN_ENABLE_SIZES SCAN_ENABLE_FANOUT SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_UPPER_FANOUT SCAN_ENABLE_SPAN SCAN_ENABLE_SLEW
cts_SETTINGS := TIMING_CORNERS TIMING_MODES CTS_WIRE_LAYER CTS_BUFFERS CTS_MAX_SKEW CTS_NDR CTS_SRAM_BUFFER CTS_SRAM_LEAD CTS_SRAM_LEAD_MAX CTS_SETUP_MARGIN CTS_HOLD_MARGIN PORT_SKEW_PCT PORT_SKEW_PS
groute_SETTINGS := TIMING_CORNERS TIMING_MODES SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ANTENNA_MARGIN
droute_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_END_ITERATION ROUTE_SEED
eco_SETTINGS := SCAN_ENABLE ECO_SLEW ECO_SIZES ECO_BUFFER ECO_ROUNDS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_END_ITERATION ROUTE_SEED
hold_SETTINGS := TIMING_CORNERS TIMING_MODES HOLD_ECO_MARGIN HOLD_ECO_SETUP_MARGIN HOLD_ECO_ROUNDS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_END_ITERATION ROUTE_SEED
final_SETTINGS := TIMING_CORNERS TIMING_MODES FILL_CELLS

FLOW_STAGES := floorplan macros pins taps power scan_swap scan_stitch place scan_tree cts groute droute eco hold final
$(foreach stage,$(FLOW_STAGES),$(shell mkdir -p $(FLOW_BUILD)/$(stage); \
  echo '$(foreach name,$($(stage)_SETTINGS),$(name)=$($(name)))' > $(FLOW_BUILD)/$(stage)/settings.new; \
  cmp -s $(FLOW_BUILD)/$(stage)/settings.new $(FLOW_BUILD)/$(stage)/settings.txt && rm $(FLOW_BUILD)/$(stage)/settings.new \
  || mv $(FLOW_BUILD)/$(stage)/settings.new $(FLOW_BUILD)/$(stage)/settings.txt))

# Run one stage on the database of the stage before it
define run_stage
	FLOW_IN=$(2) FLOW_OUT=$(FLOW_BUILD)/$(1) $(PNR_RUN) flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	  || (tail -30 $(FLOW_BUILD)/$(1)/$(1).log; false)
	grep -E '^$(1):' $(FLOW_BUILD)/$(1)/$(1).log || true
endef

$(FLOW_BUILD)/floorplan/$(TOP).odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/bumps.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan/settings.txt
	$(call run_stage,floorplan,)

define chain_stage
$(FLOW_BUILD)/$(1)/$(TOP).odb: $(FLOW_BUILD)/$(2)/$(TOP).odb flow/$(1).tcl $(FLOW_COMMON) $(FLOW_BUILD)/$(1)/settings.txt $(3)
	$$(call run_stage,$(1),$(FLOW_BUILD)/$(2)/$(TOP).odb)
endef
$(eval $(call chain_stage,macros,floorplan))
$(eval $(call chain_stage,pins,macros))
$(eval $(call chain_stage,taps,pins))
$(eval $(call chain_stage,power,taps,$(BUMP_MAP)))
$(eval $(call chain_stage,scan_swap,power))
$(eval $(call chain_stage,scan_stitch,scan_swap))
$(eval $(call chain_stage,place,scan_stitch))
$(eval $(call chain_stage,scan_tree,place,flow/scan_enable.tcl))
$(eval $(call chain_stage,cts,scan_tree,flow/report_timing.tcl flow/scan_enable.tcl))
$(eval $(call chain_stage,groute,cts,flow/report_timing.tcl flow/scan_enable.tcl $(FLOW_BUILD)/cts/clock_check.txt))
$(eval $(call chain_stage,droute,groute))
$(eval $(call chain_stage,eco,droute,flow/scan_enable.tcl))
$(eval $(call chain_stage,hold,eco,flow/report_timing.tcl))
$(eval $(call chain_stage,final,hold,flow/report_timing.tcl))

# Every stage reads both modes at both corners
# These were first given to the clock tree stage and the ones after it, and make handed them on to every stage that
# those built, so a whole build ran each stage this way. Each stage now gets them itself, whatever target is made.
$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_BUILD)/$(stage)/$(TOP).odb: export FLOW_CORNERS = $(TIMING_CORNERS)))
$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_BUILD)/$(stage)/$(TOP).odb: export FLOW_MODES = $(TIMING_MODES)))

# Detailed routing follows the guides of the global route
$(FLOW_BUILD)/droute/$(TOP).odb: export ROUTE_GUIDES = $(FLOW_BUILD)/groute/$(TOP).guide

# Clock skew and insertion delay at the port registers, which the later stages wait for
$(FLOW_BUILD)/cts/clock_check.txt: $(FLOW_BUILD)/cts/$(TOP).odb flow/check_clock.tcl $(FLOW_COMMON)
	FLOW_IN=$< FLOW_CORNERS="$(TIMING_CORNERS)" FLOW_MODES="$(TIMING_MODES)" CHECK_PARASITICS=placement CHECK_REPORT=$@.new \
	  $(PNR_RUN) flow/check_clock.tcl > $(FLOW_BUILD)/cts/check_clock.log 2>&1 \
	  || (grep '^clock:' $(FLOW_BUILD)/cts/check_clock.log; tail -5 $(FLOW_BUILD)/cts/check_clock.log; false)
	grep '^clock:' $(FLOW_BUILD)/cts/check_clock.log
	mv $@.new $@

# GDS of the final layout, streamed with the platform's layer map and merged with the cells' own layouts
# The platform has no layout for the SRAM macros, so their cells stay empty, as the platform's own flow leaves them.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst LVT,L,$(vt))_220121a.gds)
$(FLOW_BUILD)/final/$(TOP).gds: $(FLOW_BUILD)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_BUILD)/final/$(TOP).def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(FLOW_BUILD)/final/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/final/gds.log; false)
	grep '^gds:' $(FLOW_BUILD)/final/gds.log

# Pictures of the final layout for the documents, generated from its DEF; the PNGs are committed
# The layout picture shows the floorplan without wires, and the density picture the placed cells per bin.
PICTURE_WIDTH := 480
PICTURE_DEF ?= $(FLOW_BUILD)/final/$(TOP).def
define draw_picture
	klayout -zz -r flow/layout_picture.py -rd picture=$(1) -rd def_file=$(PICTURE_DEF) \
	  -rd lef_files="$(GDS_LEFS)" -rd bump_file=$(BUMP_MAP) -rd width=$(PICTURE_WIDTH) -rd out_file=$(2) \
	  > $(FLOW_BUILD)/final/$(1)_image.log 2>&1 || (tail -20 $(FLOW_BUILD)/final/$(1)_image.log; false)
	grep '^picture:' $(FLOW_BUILD)/final/$(1)_image.log
endef

.PHONY: layout-image density-image
layout-image: $(FLOW_BUILD)/final/$(TOP).odb $(BUMP_MAP) flow/layout_picture.py
	$(call draw_picture,layout,doc/layout.png)

density-image: $(FLOW_BUILD)/final/$(TOP).odb flow/layout_picture.py
	$(call draw_picture,density,doc/density.png)

# Run-time copies of the SRAM views without their power, which sign-off's configuration names
.PHONY: sram-liberty
sram-liberty:
	tclsh flow/sram_liberty.tcl $(BUILD)/sram_liberty $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Bump map, from the floorplan's die
$(BUMP_MAP): $(FLOW_BUILD)/floorplan/$(TOP).odb flow/bumps.tcl
	mkdir -p $(@D)
	tclsh flow/bumps.tcl $(FLOW_BUILD)/floorplan/$(TOP).def $@

# Drop estimate of the placed design, from the bumps
$(FLOW_BUILD)/ir/reports/ir_VDD.csv: $(FLOW_BUILD)/place/$(TOP).odb flow/ir.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_BUILD)/ir
	FLOW_IN=$< FLOW_OUT=$(FLOW_BUILD)/ir BUMP_DIR=$(FLOW_BUILD)/power $(PNR_RUN) flow/ir.tcl > $(FLOW_BUILD)/ir/ir.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD)/ir/ir.log; false)
	grep -E '^ir:' $(FLOW_BUILD)/ir/ir.log

# Hold the placed design to the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/place/$(TOP).odb flow/check_floorplan.tcl
	CHECK_DEF=$(FLOW_BUILD)/place/$(TOP).def CHECK_SIZING=$(FLOW_BUILD)/floorplan/sizing.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl > $(FLOW_BUILD)/place/check.log 2>&1; status=$$?; \
	  grep '^check:' $(FLOW_BUILD)/place/check.log; exit $$status

# Count the routed design's hold buffers by where their chains start and end
HOLD_REPORT_ODB ?= $(FLOW_BUILD)/final/$(TOP).odb
.PHONY: hold-report
hold-report:
	@test -f $(HOLD_REPORT_ODB) || { echo "hold-buffers: no layout $(HOLD_REPORT_ODB)"; exit 1; }
	mkdir -p $(FLOW_BUILD)/hold_report
	FLOW_IN=$(HOLD_REPORT_ODB) FLOW_OUT=$(FLOW_BUILD)/hold_report $(PNR_RUN) flow/hold_buffers.tcl \
	  > $(FLOW_BUILD)/hold_report/hold_buffers.log 2>&1 || (tail -20 $(FLOW_BUILD)/hold_report/hold_buffers.log; false)
	grep '^hold-buffers:' $(FLOW_BUILD)/hold_report/hold_buffers.log
	cat $(FLOW_BUILD)/hold_report/reports/hold_buffers.txt

# Keep the routed design's net names apart from its instance names, which a SPEF reader would confuse
CHECK_NAMES_DEF ?= $(FLOW_BUILD)/final/$(TOP).def
.PHONY: check-names
check-names:
	@test -f $(CHECK_NAMES_DEF) || { echo "check-names: no layout $(CHECK_NAMES_DEF)"; echo "check-names: FAIL"; exit 1; }
	python3 flow/check_names.py $(CHECK_NAMES_DEF)

# Constraints and taps of the placed design, ahead of routing
.PHONY: early
early: $(FLOW_BUILD)/place/$(TOP).odb sram-liberty
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) --early $(FLOW_BUILD)/place/$(TOP).def --out $(BUILD)/flow/signoff-early

# Feed points of the power grid for sign-off, from the bump map; the file is committed
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/power/$(TOP).odb
	cp $(FLOW_BUILD)/power/sources.toml signoff/$(TOP).power.toml

.PHONY: $(FLOW_STAGES) bumps ir route gds
ir: $(FLOW_BUILD)/ir/reports/ir_VDD.csv
route: final
gds: $(FLOW_BUILD)/final/$(TOP).gds
cts: $(FLOW_BUILD)/cts/clock_check.txt
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_BUILD)/$(stage)/$(TOP).odb))
bumps: $(BUMP_MAP)

# Each level of the scan enable tree in a routed database: nets, drivers, fanout, length and slew at the slow corner
REPORT_DB ?= $(FLOW_BUILD)/final/$(TOP).odb
REPORT_SPEF ?=
REPORT_SLEW_LIMIT ?= 320
.PHONY: scan-enable-report
scan-enable-report:
	@test -f $(REPORT_DB) || { echo "scan-enable-report: no database $(REPORT_DB)"; exit 1; }
	FLOW_IN=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_OUT=$(dir $(REPORT_DB))scan_enable_tree.txt \
	  REPORT_SLEW_LIMIT=$(REPORT_SLEW_LIMIT) $(PNR_RUN) flow/scan_enable_report.tcl > $(dir $(REPORT_DB))scan_enable_report.log 2>&1 \
	  || (tail -20 $(dir $(REPORT_DB))scan_enable_report.log; false)
	grep '^scan_enable_report:' $(dir $(REPORT_DB))scan_enable_report.log
