# Journal top-level smoke bench

UNIT_TOP_DIR := $(BUILD)/host
UNIT_TOP_THREADS ?= 3
UNIT_TOP_SEED ?= 1
UNIT_TOP_STALL ?= 10
UNIT_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_TOP_MODELS := rtl/sram_models/fakeram_256x64.sv rtl/sram_models/fakeram_256x128.sv \
  rtl/sram_models/fakeram7_64x256.sv

# The kit's cell models carry RVT names only, so a renamed copy outside the
# tree gives the LVT cells that the RTL instantiates
UNIT_TOP_CELLS := $(UNIT_TOP_DIR)/kit_cells_lvt.v

$(UNIT_TOP_CELLS):
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) > $@

$(UNIT_TOP_DIR)/obj/Vtop_smoke_tb: $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) tb/unit/top_smoke_tb.sv $(UNIT_TOP_CELLS)
	verilator --binary --timing --timescale 1ns/1ps --assert \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --build-jobs $(UNIT_TOP_THREADS) --top-module top_smoke_tb --Mdir $(@D) -o Vtop_smoke_tb $^

.PHONY: unit-top
unit-top: $(UNIT_TOP_DIR)/obj/Vtop_smoke_tb
	$< +verilator+seed+$(UNIT_TOP_SEED) +stall=$(UNIT_TOP_STALL) | tee $(UNIT_TOP_DIR)/unit-top.log
	grep -qx 'UNIT PASS' $(UNIT_TOP_DIR)/unit-top.log
