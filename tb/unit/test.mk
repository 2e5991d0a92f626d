# test controller and SRAM wrapper unit bench

UNIT_TEST_DIR := $(BUILD)/test
UNIT_TEST_THREADS ?= 2
UNIT_TEST_SEED ?= 1
UNIT_TEST_RTL := rtl/wcj_pkg.sv rtl/wcj_sync.sv rtl/wcj_sram_256x64.sv rtl/wcj_sram_256x128.sv \
  rtl/wcj_sram_64x256.sv rtl/wcj_tap.sv rtl/wcj_mbist.sv rtl/wcj_test.sv
UNIT_TEST_MODELS := rtl/sram_models/fakeram_256x64.sv rtl/sram_models/fakeram_256x128.sv \
  rtl/sram_models/fakeram7_64x256.sv

# The PDK's cell models carry RVT names only. A renamed copy, built outside
# the tree, gives the LVT cells that the RTL instantiates. The RTL file list
# never holds cell models, because the sign-off bench adds its own.
UNIT_TEST_KIT_FILES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
UNIT_TEST_CELLS := $(UNIT_TEST_DIR)/kit_cells_lvt.v

$(UNIT_TEST_CELLS):
	test -n "$(UNIT_TEST_KIT_FILES)"
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(UNIT_TEST_KIT_FILES) > $@.tmp
	mv $@.tmp $@

$(UNIT_TEST_DIR)/obj/Vtest_tb: $(UNIT_TEST_RTL) $(UNIT_TEST_MODELS) tb/unit/test_tb.sv $(UNIT_TEST_CELLS)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --build-jobs $(UNIT_TEST_THREADS) --top-module test_tb --Mdir $(@D) -o Vtest_tb $^

.PHONY: unit-test
unit-test: $(UNIT_TEST_DIR)/obj/Vtest_tb
	$< +verilator+seed+$(UNIT_TEST_SEED) +verilator+rand+reset+2 | tee $(UNIT_TEST_DIR)/unit-test.log
	grep -qx 'UNIT PASS' $(UNIT_TEST_DIR)/unit-test.log
