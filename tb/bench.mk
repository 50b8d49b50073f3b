# Testbench build and runs

BENCH_DIR := $(BUILD)/tb_dev
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(wildcard rtl/models/*.sv) $(KIT_CELL_MODELS)
# The pair monitors and the write queue probe bind into the RTL, which sign-off's
# bench may not do, so tb/files.f lists them and design.json does not
BENCH_FILES = $(shell cat tb/files.f)
BENCH_RUNS := workload ordering snoop_race retry_storm snoop_data header_wrap reset_core reset_csr reset_min interleave read_starve registers reply_hold port_disable \
  retry_relink dat_credit_one csr_held_reset retry_credit entry_reuse
BENCH_RUNS += partial_drain snoop_relink compdata_backlog read_hold
BENCH_RUNS += compdata_relink
BENCH_RUNS += pair_drain pair_drain_capped
BENCH_RUNS += held_release
BENCH_RUNS += snoop_lines
BENCH_RUNS += compdata_burst unread_lines inbound_rate
BENCH_PERIOD := 1.25

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/Vtb

# Build with at most three compile jobs
$(BENCH_DIR)/obj/Vtb: $(BENCH_RTL) $(BENCH_FILES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb -j 3 \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_FILES)

# Run every test, judge each by its last line of its own output
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vtb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/$$run.log; then \
	    echo "bench: $$run passed in $$seconds s"; \
	  else \
	    echo "bench: $$run FAILED in $$seconds s: $$(grep -m 1 -E 'BENCH FAIL|%Error' $(BENCH_DIR)/$$run.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0
