# Equivalence of the last netlist with the RTL

EQUIV_DIR ?= $(BUILD)/$(TOP)/equiv
# eqcheck's search depends on its thread count: on release 1.1's routed netlist it proved equivalence in 27 s on
# 4 threads and found no register relation within 900 s on 8, so the count is pinned
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_HOLD := scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS := scan_out

# Check the last stage of the flow unless EQUIV_STAGE names one
# The flow's stages are read after this file, so a second make picks the stage once every file is read.
.PHONY: equiv
equiv:
	@$(MAKE) --no-print-directory equiv-proof EQUIV_STAGE=$(or $(EQUIV_STAGE),$(lastword $(FLOW_STAGES)))

EQUIV_DB := $(BUILD)/$(TOP)/$(EQUIV_STAGE)/$(TOP).odb
EQUIV_NETLIST := in/$(EQUIV_STAGE)_functional.v

# Quoted, comma-separated list for the job file
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))

# Slow-corner Liberty of every flavour in use, macros last
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,$(FLOW_VT),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(foreach macro,$(SYNTH_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Write the reference from the RTL, with the parameters of synthesis and without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(SYNTH_RTL) $(SYNTH_SETTINGS) tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/ref_findings.txt \
	  -o $@ $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; false)
	@grep -vE '^(wire|memory|module|file|box) ' $(EQUIV_DIR)/ref_findings.txt | sed 's/^/equiv: reference finding: /'

# Write the stage's netlist without physical cells, and its functional copy
$(EQUIV_DIR)/$(EQUIV_NETLIST): $(EQUIV_DB) tools/equiv_netlist.tcl
	mkdir -p $(@D)
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/$(TOP)_$(EQUIV_STAGE).v EQUIV_FUNCTIONAL=$@ \
	  EQUIV_SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)*" $(PNR_RUN) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/netlist.log; false)
	grep '^equiv:' $(EQUIV_DIR)/netlist.log

# Prove a netlist against the reference; only a proof passes, and an undecided point or the time limit fails
# The check runs in the real folder with its inputs one level below, because the tool refuses a path through a link.
# $(1) folder, $(2) netlist below it, $(3) what is proved
define equiv_prove
	@echo "equiv: $(3) against the RTL, $(EQUIV_THREADS) threads, $(EQUIV_WALL) s at most"
	@stages=$$(realpath $(SYNTH_DIR)/stages) || exit 1; \
	cd $(1) && cd "$$(pwd -P)" || exit 1; \
	rm -f job.yaml report.json equiv.log run.log; \
	sed -e 's|@TOP@|$(TOP)|' -e 's|@NETLIST@|$(2)|' -e "s|@LIBS@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e 's|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(EQUIV_HOLD)))|' \
	  -e "s|@STAGES@|$$stages|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' $(CURDIR)/tools/equiv.yaml > job.yaml || exit 1; \
	start=$$(date +%s); $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis|not decided' run.log | sed 's/^.*\] //' | head -20; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)/equiv.log"; \
	python3 -c 'import json; r = json.load(open("report.json")); u = r["resources"]; c = r["counted"]; \
	  print("equiv: %.0f s wall, %.0f s cpu, %d MB peak, %d outputs and %d macro pins compared" \
	  % (u["wall_s"], u["cpu_s"], u["peak_rss_mb"], c["outputs_compared"], c["box_pins_compared"])); \
	  r["why"] and print("equiv: " + r["why"])' 2>/dev/null; \
	if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL"; exit 1; fi
endef

.PHONY: equiv-proof
equiv-proof: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/$(EQUIV_NETLIST) tools/equiv.yaml
	$(call equiv_prove,$(EQUIV_DIR),$(EQUIV_NETLIST),$(EQUIV_STAGE) netlist)

# Prove a netlist written elsewhere (EQUIV_FILE, scan outputs already off) in a folder of its own (EQUIV_FILE_DIR),
# with a copy of the reference beside it
.PHONY: equiv-file
equiv-file: $(EQUIV_DIR)/in/ref.v tools/equiv.yaml
	@test -f "$(EQUIV_FILE)" || { echo "equiv: no netlist $(EQUIV_FILE)"; echo "equiv: FAIL"; exit 1; }
	@test -n "$(EQUIV_FILE_DIR)" || { echo "equiv: EQUIV_FILE_DIR is not set"; echo "equiv: FAIL"; exit 1; }
	@mkdir -p $(EQUIV_FILE_DIR)/in
	@cp -p $(EQUIV_DIR)/in/ref.v* $(EQUIV_FILE_DIR)/in/
	@cp -p $(EQUIV_FILE) $(EQUIV_FILE_DIR)/in/netlist.v
	$(call equiv_prove,$(EQUIV_FILE_DIR),in/netlist.v,$(EQUIV_FILE))
