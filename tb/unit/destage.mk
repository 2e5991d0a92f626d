# Destage path unit benches: age scanner and window, read arbiter and gather

DESTAGE_DIR := $(BUILD)/destage
DESTAGE_THREADS ?= 2
DESTAGE_SEEDS ?= 1 2
DESTAGE_DEPTHS ?= 16 64 80
DESTAGE_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --build-jobs $(DESTAGE_THREADS)

WINDOW_UNIT_FILES := rtl/wcj_pkg.sv rtl/wcj_clock_gate.sv rtl/wcj_age_scan.sv rtl/wcj_window.sv \
  tb/unit/window_tb.sv
GATHER_UNIT_FILES := rtl/wcj_pkg.sv rtl/sram_models/fakeram_256x128.sv rtl/wcj_sram_256x128.sv \
  rtl/wcj_axi_read_arb.sv rtl/wcj_gather.sv tb/unit/gather_tb.sv

# Window runs at each depth and seed: a short and a long hold, many changes,
# which reach candidates held in the scanner, and the release bound of lone
# entries at RUN_HOLD 0, 8, 9, 64, 100 and 1024
WINDOW_UNIT_RUNS := hold600:+hold=600 hold5000:+hold=5000 changes:+hold=600,+change=20 holdbound:+holdbound=1

# Gather runs: plain traffic, many changes, a fast backend, one-sector runs
# of aged sectors that must reach the throughput target, and AXI4 errors
GATHER_UNIT_RUNS := base:+seed=1 \
  changes:+seed=2,+change=20 \
  stream:+seed=3,+backend=100,+gap=0 \
  throughput:+seed=4,+single=1,+backend=100,+gap=0,+near=0,+min_rate=30 \
  errors:+seed=5,+error=10,+reads=5

# The kit's cell models carry RVT names only, so a renamed copy outside the
# tree gives the LVT clock gate that the window's entries instantiate
DESTAGE_CELLS := $(DESTAGE_DIR)/kit_cells_lvt.v

$(DESTAGE_CELLS):
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) > $@

$(DESTAGE_DIR)/window%/Vwindow_tb: $(WINDOW_UNIT_FILES) $(DESTAGE_CELLS)
	mkdir -p $(@D)
	$(DESTAGE_VERILATOR) --top-module window_tb -GDEPTH=$* --Mdir $(@D) -o Vwindow_tb $^

$(DESTAGE_DIR)/gather/Vgather_tb: $(GATHER_UNIT_FILES)
	mkdir -p $(@D)
	$(DESTAGE_VERILATOR) --top-module gather_tb --Mdir $(@D) -o Vgather_tb $^

.PHONY: unit-window unit-gather unit-destage
unit-destage: unit-window unit-gather

unit-window: $(foreach depth,$(DESTAGE_DEPTHS),$(DESTAGE_DIR)/window$(depth)/Vwindow_tb)
	@for depth in $(DESTAGE_DEPTHS); do for seed in $(DESTAGE_SEEDS); do for run in $(WINDOW_UNIT_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  log=$(DESTAGE_DIR)/window$$depth/seed$$seed-$$name.log; \
	  echo "window, depth $$depth, seed $$seed, $$name"; \
	  $(DESTAGE_DIR)/window$$depth/Vwindow_tb +seed=$$seed $$args > $$log 2>&1; \
	  grep -E "^  ([0-9]+ (cycles|runs)|hold [0-9]+, P )" $$log; \
	  grep -qx "UNIT PASS" $$log || { tail -25 $$log; echo "UNIT FAIL"; exit 1; }; \
	done; done; done; \
	echo "UNIT PASS"

unit-gather: $(DESTAGE_DIR)/gather/Vgather_tb
	@for run in $(GATHER_UNIT_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  log=$(DESTAGE_DIR)/gather/$$name.log; \
	  echo "gather, $$name"; \
	  $< $$args > $$log 2>&1; \
	  grep -E "FIGURE|^  [0-9]+ cycles" $$log; \
	  grep -qx "UNIT PASS" $$log || { tail -25 $$log; echo "UNIT FAIL"; exit 1; }; \
	done
