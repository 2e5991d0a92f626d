# unit testbenches

UNIT_BUILD ?= $(BUILD)/unit
UNIT_JOBS ?= 2
UNIT_SEEDS ?= 1 2 3

INDEX_UNIT_FILES := rtl/wcj_pkg.sv \
  rtl/sram_models/fakeram_256x64.sv \
  rtl/wcj_sram_256x64.sv \
  rtl/wcj_index_merge.sv \
  rtl/wcj_index_bank.sv \
  tb/unit/index_bank_tb.sv

.PHONY: unit-index
unit-index: $(UNIT_BUILD)/index/Vindex_bank_tb
	@for seed in $(UNIT_SEEDS); do \
	  echo "index bank, seed $$seed"; \
	  $(UNIT_BUILD)/index/Vindex_bank_tb +seed=$$seed +verilator+quiet > $(UNIT_BUILD)/index/seed$$seed.log; \
	  grep -v "^  " $(UNIT_BUILD)/index/seed$$seed.log; \
	  grep -qx "UNIT PASS" $(UNIT_BUILD)/index/seed$$seed.log || exit 1; \
	done

$(UNIT_BUILD)/index/Vindex_bank_tb: $(INDEX_UNIT_FILES)
	mkdir -p $(UNIT_BUILD)/index
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module index_bank_tb -Mdir $(UNIT_BUILD)/index $(INDEX_UNIT_FILES)
