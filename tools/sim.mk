# Four-state simulation of the RTL

SIM_DIR := $(BUILD)/xcheck
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := rtl/sram_models/fakeram_256x128.sv rtl/sram_models/fakeram_256x64.sv rtl/sram_models/fakeram7_64x256.sv tb/wcj_kit_cells.sv

# The simulator exits 0 after a failed check, so the verdict line decides
.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_DIR)
	@echo "xcheck: four-state simulation of the RTL from reset"
	@poppy sim --timescale 1ns/1ps --threads 2 --cache $(SIM_DIR)/cache $(SIM_MODELS) $(SIM_RTL) tb/xcheck_tb.sv \
		--top xcheck_tb --seed 1 > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	grep '^xcheck:' $(SIM_DIR)/xcheck.log | head -30; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(SIM_DIR)/xcheck.log; then echo "xcheck: PASS"; \
	else tail -5 $(SIM_DIR)/xcheck.log; echo "xcheck: FAIL"; exit 1; fi

# MBIST of the RTL with one word of one macro corrupted between March elements, for every macro in turn
FAULT_DIR := $(BUILD)/mbist-fault

.PHONY: mbist-fault
mbist-fault:
	@mkdir -p $(FAULT_DIR)
	@echo "mbist-fault: March C- on the RTL through the TAP, one corrupted word per run"
	@start=$$(date +%s); \
	$(SIM) sim --timescale 1ns/1ps --threads 2 --cache $(FAULT_DIR)/cache $(SIM_MODELS) $(SIM_RTL) tb/mbist_fault_tb.sv \
		--top mbist_fault_tb --seed 1 > $(FAULT_DIR)/mbist-fault.log 2>&1; status=$$?; \
	grep '^mbist_fault_tb:' $(FAULT_DIR)/mbist-fault.log; \
	echo "mbist-fault: $$(( $$(date +%s) - start )) s, log in $(FAULT_DIR)/mbist-fault.log"; \
	if [ $$status -eq 0 ] && grep -qx 'MBIST_FAULT PASS' $(FAULT_DIR)/mbist-fault.log; then echo "mbist-fault: PASS"; \
	else grep -v '^mbist_fault_tb:' $(FAULT_DIR)/mbist-fault.log | tail -5; echo "mbist-fault: FAIL"; exit 1; fi
