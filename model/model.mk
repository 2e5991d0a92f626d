# model rules

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC := gcc -O2 -mcx16
RUMUR_OPTIONS := --pack-state off --deadlock-detection stuttering
MODELS := wcj_messages wcj_bank_pipeline

# Seeded faults, each as model:variant:check, where check is the first word
# of the error that must stop the run. The variants are listed in each model.
MODEL_FAULTS := \
	wcj_messages:1:data \
	wcj_messages:2:ownership \
	wcj_messages:3:unexpected \
	wcj_messages:4:ownership \
	wcj_messages:5:data \
	wcj_messages:6:data \
	wcj_messages:7:ownership \
	wcj_messages:8:deadlock \
	wcj_messages:9:order \
	wcj_messages:10:order \
	wcj_messages:11:ownership \
	wcj_messages:12:ownership \
	wcj_messages:13:ownership \
	wcj_messages:14:deadlock \
	wcj_bank_pipeline:1:ownership \
	wcj_bank_pipeline:2:ownership \
	wcj_bank_pipeline:3:data \
	wcj_bank_pipeline:4:order \
	wcj_bank_pipeline:5:latency \
	wcj_bank_pipeline:6:deadlock \
	wcj_bank_pipeline:7:data

.PHONY: model model-rumur

model-rumur:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)

# Each model must pass within the time limit and reach every cover point.
# Each seeded fault must then stop its model on the check named for it.
model: model-rumur
	@set -e; for name in $(MODELS); do \
		echo "model: checking $$name with $(MODEL_THREADS) threads"; \
		rumur --threads $(MODEL_THREADS) $(RUMUR_OPTIONS) --output $(MODEL_BUILD)/$$name.c model/$$name.m > /dev/null; \
		$(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
		status=0; \
		timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
		grep -v 'states explored' $(MODEL_BUILD)/$$name.log > $(MODEL_BUILD)/$$name.txt; \
		if [ $$status -ne 0 ]; then \
			echo "model: $$name failed (status $$status), see $(MODEL_BUILD)/$$name.txt"; \
			exit 1; \
		fi; \
		if grep 'hit 0 times' $(MODEL_BUILD)/$$name.txt; then \
			echo "model: $$name leaves a cover point unreached"; \
			exit 1; \
		fi; \
		echo "model: $$name passed:$$(grep 'rules fired in' $(MODEL_BUILD)/$$name.txt)"; \
	done
	@set -e; for fault in $(MODEL_FAULTS); do \
		name=$${fault%%:*}; rest=$${fault#*:}; variant=$${rest%%:*}; check=$${rest#*:}; \
		base=$(MODEL_BUILD)/$$name-fault$$variant; \
		sed 's/^  VARIANT: 0;/  VARIANT: '$$variant';/' model/$$name.m > $$base.m; \
		rumur --threads 1 $(RUMUR_OPTIONS) --output $$base.c $$base.m > /dev/null; \
		$(MODEL_CC) -o $$base $$base.c -lpthread; \
		status=0; \
		timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || status=$$?; \
		grep -v 'states explored' $$base.log > $$base.txt; \
		found=$$(grep -A2 'error trace for the error' $$base.txt | sed -n '3s/^[[:space:]]*//p'); \
		echo "model: $$name fault $$variant stopped by: $${found:-nothing}"; \
		case "$$found" in \
			"$$check"*) ;; \
			*) echo "model: $$name fault $$variant must fail its $$check check first"; exit 1;; \
		esac; \
		test $$status -eq 1; \
	done
	@echo "model: both models pass and every seeded fault is caught"
