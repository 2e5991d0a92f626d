# Testbench rules

BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 3
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_TB := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_PERIOD := $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_BIN := $(BENCH_DIR)/obj/wcj_tb

# Macro models as the sign-off configuration names them, and the kit cells that the RTL instantiates. The bench's
# files go first in the build, because the macro models take their word clears from one of its packages.
BENCH_MODELS := tb/sram_models/fakeram_256x128.sv tb/sram_models/fakeram_256x64.sv \
	tb/sram_models/fakeram7_64x256.sv tb/wcj_kit_cells.sv
BENCH_MODEL_BIN := $(BENCH_DIR)/model/wcj_model_tb

# Build as the sign-off command does: two-state with unique X values, -O1
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	--output-split 20000 --output-split-cfuncs 1000 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build bench-run bench-model

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(notdir $@) in Verilator"
	@$(BENCH_VERILATOR) --top-module wcj_tb --Mdir $(BENCH_DIR)/obj -o wcj_tb $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@echo "bench: built, log in $(BENCH_DIR)/build.log"

# One run: its log, its verdict and the CPU time Verilator reports
define BENCH_ONE
name=$$(echo "$$1" | sed 's/^+//; s/ +/,/g'); \
log=$(BENCH_DIR)/run.$$name.log; \
echo "bench: $$name started"; \
$(BENCH_BIN) $$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
code=$$?; \
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
figures=$$(grep '^FIGURE ' $$log | grep -v _ns | sed 's/^FIGURE //' | tr '\n' ' '); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
  echo "bench: $$name PASS in $${cpu:-?} s  $$figures"; \
else \
  echo "bench: $$name FAIL in $${cpu:-?} s: $$(grep -m1 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log || echo "$$last")"; \
  echo "$$name" >> $(BENCH_DIR)/failed; \
fi
endef
export BENCH_ONE

# Run every plusargs entry of design.json, a few side by side
bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/failed
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
	@echo "bench: $$(wc -l < $(BENCH_DIR)/runs.txt) runs, $(BENCH_JOBS) at a time"
	@tr '\n' '\0' < $(BENCH_DIR)/runs.txt | xargs -0 -P $(BENCH_JOBS) -I{} sh -c "$$BENCH_ONE" sh {}
	@if [ -f $(BENCH_DIR)/failed ]; then echo "bench: $$(wc -l < $(BENCH_DIR)/failed) runs failed"; exit 1; fi
	@echo "bench: every run passed"

# One run, as in make bench-run RUN="+test=index"
RUN ?= +test=workload
bench-run: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/failed
	@sh -c "$$BENCH_ONE" sh "$(RUN)"
	@test ! -f $(BENCH_DIR)/failed

# Self-test of the reference model, which feeds its checks bad inputs too
$(BENCH_MODEL_BIN): tb/wcj_model.sv tb/wcj_model_tb.sv
	@mkdir -p $(BENCH_DIR)/model
	@echo "bench: building the model self-test"
	@$(BENCH_VERILATOR) --top-module wcj_model_tb --Mdir $(BENCH_DIR)/model -o wcj_model_tb tb/wcj_model.sv \
		tb/wcj_model_tb.sv > $(BENCH_DIR)/model/build.log 2>&1 || { tail -30 $(BENCH_DIR)/model/build.log; exit 1; }

bench-model: $(BENCH_MODEL_BIN)
	@$(BENCH_MODEL_BIN) | grep -v '^- '
	@$(BENCH_MODEL_BIN) | grep -q '^MODEL PASS'

# Seeds of the random run, outside CI: make bench-seeds SEED_FIRST=1 SEED_LAST=400 BENCH_JOBS=4
SEED_FIRST ?= 1
SEED_LAST ?= 100

define BENCH_SEED
log=$(BENCH_DIR)/seeds/seed.$$1.log; \
$(BENCH_BIN) +test=random +seed=$$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
code=$$?; \
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
  echo "bench-seeds: seed $$1 PASS in $${cpu:-?} s"; \
else \
  echo "bench-seeds: seed $$1 FAIL in $${cpu:-?} s: $$(grep -m1 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log || echo "$$last")"; \
  echo "$$1" >> $(BENCH_DIR)/seeds/failed; \
fi
endef
export BENCH_SEED

.PHONY: bench-seeds

bench-seeds: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/seeds
	@rm -f $(BENCH_DIR)/seeds/failed $(BENCH_DIR)/seeds/seed.*.log
	@echo "bench-seeds: seeds $(SEED_FIRST) to $(SEED_LAST) of the random run, $(BENCH_JOBS) at a time"
	@seq $(SEED_FIRST) $(SEED_LAST) | xargs -P $(BENCH_JOBS) -I{} sh -c "$$BENCH_SEED" sh {}
	@echo "bench-seeds: $$(ls $(BENCH_DIR)/seeds/seed.*.log | wc -l) seeds ran, $$(cat $(BENCH_DIR)/seeds/failed 2>/dev/null | wc -l) failed$$(test -f $(BENCH_DIR)/seeds/failed && echo ': '$$(sort -n $(BENCH_DIR)/seeds/failed | tr '\n' ' '))"
	@test ! -f $(BENCH_DIR)/seeds/failed
