# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_SRC := models/murphi
MODELS := messages pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR ?= rumur

# Each fault variant clears one rule that a model found missing
FAULT_pipeline := HOLD_TAGGED_ENTRIES: true;/HOLD_TAGGED_ENTRIES: false;
FAULT_messages := SEPARATE_RESPONSES: true;/SEPARATE_RESPONSES: false;

.PHONY: model model-fault

# Run the models one at a time to keep within the thread budget
model:
	@$(MAKE) --no-print-directory -j1 $(addprefix model-run-,$(MODELS))
	@echo "model: all models passed"

model-fault:
	@$(MAKE) --no-print-directory -j1 -k $(addprefix model-fault-,$(MODELS))

model-run-% model-fault-%: SHELL := /bin/bash

# Generate, compile and run the verifier of source $(1) under name $(2)
define run_model
	@mkdir -p $(dir $(MODEL_DIR)/$(2))
	@echo "model $(2): generating the verifier"
	@$(RUMUR) --colour off --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$(2).c $(1)
	@echo "model $(2): compiling"
	@$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	@echo "model $(2): checking, limit $(MODEL_SECONDS) s, log $(MODEL_DIR)/$(2).log"
	@set -o pipefail; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(2) 2>&1 \
	  | tee $(MODEL_DIR)/$(2).log \
	  | awk '/states explored|liveness constraints proved/ { sub(/^[ \t]+/, "") } \
	         /states explored/ { if (++n % 50 == 0) print "model $(2):", $$0; fflush() } \
	         /liveness constraints proved/ { if (++m % 30 == 0) print "model $(2):", $$0; fflush() }'; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$(2).log | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(2): FAIL, over the $(MODEL_SECONDS) s budget"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(2).log; then \
	  grep -m 1 -A 2 'error trace for the error' $(MODEL_DIR)/$(2).log | tail -n 1 | sed 's|^[[:space:]]*|model $(2): |'; \
	  grep 'not hit' $(MODEL_DIR)/$(2).log | sed 's|^[[:space:]]*|model $(2): |'; \
	  echo "model $(2): FAIL after $$seconds s ($$summary)"; exit 1; \
	else \
	  echo "model $(2): PASS in $$seconds s ($$summary)"; \
	fi
endef

model-run-%: $(MODEL_SRC)/%.m
	$(call run_model,$<,$*)

# These targets must fail: each shows that its model catches a known fault
model-fault-%: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)/fault
	@sed 's/$(FAULT_$*)/' $< > $(MODEL_DIR)/fault/$*.m
	@if cmp -s $< $(MODEL_DIR)/fault/$*.m; then echo "model-fault $*: the rule to clear was not found"; exit 2; fi
	$(call run_model,$(MODEL_DIR)/fault/$*.m,fault/$*)
	@echo "model-fault $*: the model did not find the fault, so it no longer checks what it should"
