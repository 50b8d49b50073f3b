# Clock trees, crossings and flat timing of the routed levels

TIMING_OUT = $(BUILD)/timing
TIMING_CORNERS ?= SS FF
TIMING_PORT_ENV = LEVEL=csa_port LAYOUT_DIR=$(PORT_LAYOUT)
TIMING_TOP_ENV = LEVEL=csa_top LAYOUT_DIR=$(TOP_LAYOUT) PORT_LAYOUT_DIR=$(PORT_LAYOUT)
TIMING_LINES = ^(clock|crossings|flat):
TIMING_COMMA = ,

TIMING_TARGETS = timing timing-port timing-top timing-cases \
  timing-clock-port timing-crossings-port timing-flat-port \
  timing-clock-top timing-crossings-top timing-flat-top \
  timing-clock-case timing-crossings-case timing-flat-case \
  crossing-table timing-crossings-return-case timing-crossings-skew-case

.PHONY: $(TIMING_TARGETS)

# A session that fails must fail its recipe, also where its output is filtered
$(TIMING_TARGETS): SHELL := /bin/bash
$(TIMING_TARGETS): .SHELLFLAGS := -o pipefail -c

# Run a timing script once for each mode and corner, each in a session of its own
# $(1) script, $(2) the level's settings, $(3) folder, $(4) report name, $(5) modes,
# $(6) constraints, with MODE standing for the mode, $(7) a command for the end.
# Every session runs, its figure lines are printed as they come, and the recipe
# fails if any session failed.
define timing_sessions
	@mkdir -p $(3)
	@status=0; \
	for mode in $(5); do \
	  for corner in $(TIMING_CORNERS); do \
	    name=$(4)_$${mode}_$${corner,,}; \
	    if ! $(2) MODE=$$mode CORNER=$$corner SDC=$(subst MODE,$$mode,$(6)) REPORT=$(3)/$$name.txt \
	         $(PNR) $(1) 2>&1 | tee $(3)/$$name.log | grep --line-buffered -E '$(TIMING_LINES)'; then \
	      grep -E '^Error' $(3)/$$name.log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	$(7) \
	exit $$status
endef

# Join the corners' crossing tables into one
# $(1) folder
timing_join_crossings = for corner in $(TIMING_CORNERS); do cat $(1)/crossings_func_$${corner,,}.txt; echo; done \
  > $(1)/crossings.txt; echo "crossing table in $(1)/crossings.txt";

timing: timing-port timing-top

timing-port:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k timing-clock-port timing-crossings-port timing-flat-port

timing-top:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k timing-clock-top timing-crossings-top timing-flat-top

# The partition alone, from its own clock pins
timing-clock-port:
	$(call timing_sessions,scripts/timing_clock.tcl,$(TIMING_PORT_ENV),$(TIMING_OUT)/csa_port,clock,func,flow/sdc/csa_port_MODE.sdc)

timing-crossings-port:
	$(call timing_sessions,scripts/timing_crossings.tcl,$(TIMING_PORT_ENV),$(TIMING_OUT)/csa_port,crossings,func,flow/sdc/csa_port_MODE.sdc,$(call timing_join_crossings,$(TIMING_OUT)/csa_port))

timing-flat-port:
	$(call timing_sessions,scripts/timing_flat.tcl,$(TIMING_PORT_ENV),$(TIMING_OUT)/csa_port,flat,func shift,flow/sdc/csa_port_MODE.sdc)

# The top, flat, with the eight partitions' netlists and parasitics
timing-clock-top:
	$(call timing_sessions,scripts/timing_clock.tcl,$(TIMING_TOP_ENV),$(TIMING_OUT)/csa_top,clock,func,flow/sdc/csa_top_MODE.sdc)

timing-crossings-top:
	$(call timing_sessions,scripts/timing_crossings.tcl,$(TIMING_TOP_ENV),$(TIMING_OUT)/csa_top,crossings,func,flow/sdc/csa_top_MODE.sdc,$(call timing_join_crossings,$(TIMING_OUT)/csa_top))

timing-flat-top:
	$(call timing_sessions,scripts/timing_flat.tcl,$(TIMING_TOP_ENV),$(TIMING_OUT)/csa_top,flat,func shift,flow/sdc/csa_top_MODE.sdc)

# Crossing table of the final top at SS and FF, kept in the build and in the documents
CROSSING_DIR ?= $(TIMING_OUT)/crossing_table
CROSSING_DOC ?= doc/results/crossings.rst
CROSSING_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff-index --quiet HEAD -- || echo ", with local changes")

crossing-table:
	@test -n "$(RUN_ID)" || { echo "crossing-table: FAIL, name the run of the databases with RUN_ID="; exit 1; }
	@mkdir -p $(dir $(CROSSING_DOC))
	$(call timing_sessions,scripts/timing_crossings.tcl,$(TIMING_TOP_ENV),$(CROSSING_DIR),crossings,func,flow/sdc/csa_top_MODE.sdc,\
	  python3 scripts/crossing_table.py --values $$(for corner in $(TIMING_CORNERS); do echo $(CROSSING_DIR)/crossings_func_$${corner,,}.tsv; done) \
	    --text $(CROSSING_DIR)/crossing_table.txt --rst $(CROSSING_DOC) --run "$(RUN_ID)" --commit "$(CROSSING_COMMIT)" \
	    --target crossing-table || status=1;)

# Cases that each script must refuse
timing-cases:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k timing-clock-case timing-crossings-case timing-flat-case \
	  timing-crossings-return-case timing-crossings-skew-case

# Run a timing script on the partition at SS, with a case's constraints added,
# and require exit 1 with exactly the expected failures
# $(1) case, $(2) script, $(3) a failing line that must appear, $(4) the summary line
define timing_case
	@mkdir -p $(TIMING_OUT)/cases
	@cat flow/sdc/csa_port_func.sdc tests/cases/$(1)/extra.sdc > $(TIMING_OUT)/cases/$(1).sdc
	@$(TIMING_PORT_ENV) MODE=func CORNER=SS SDC=$(TIMING_OUT)/cases/$(1).sdc REPORT=$(TIMING_OUT)/cases/$(1).txt \
	  $(PNR) $(2) > $(TIMING_OUT)/cases/$(1).log 2>&1; status=$$?; \
	grep -E '$(TIMING_LINES)' $(TIMING_OUT)/cases/$(1).log; \
	if [ $$status -eq 1 ] && grep -q -E '$(3)' $(TIMING_OUT)/cases/$(1).log && grep -q -x -F '$(4)' $(TIMING_OUT)/cases/$(1).log; then \
	  echo "$@: $(1) was caught"; \
	else echo "$@: FAIL, $(1) was not caught (exit $$status)"; exit 1; fi
endef

# A half_clk that reaches the partition 150 ps late breaks the crossing skew alone
timing-clock-case:
	$(call timing_case,clock_half_late,scripts/timing_clock.tcl,^clock: SS crossing skew core_clk to half_clk .* FAIL,clock: FAIL (1 failed)$(TIMING_COMMA) table in $(TIMING_OUT)/cases/clock_half_late.txt)

# Exceptions that cut every path between core_clk and half_clk leave neither direction to judge
timing-crossings-case:
	$(call timing_case,crossing_paths_cut,scripts/timing_crossings.tcl,^crossings: FAIL csa_port: no register pair crosses from half_clk to core_clk,crossings: FAIL (2 failed)$(TIMING_COMMA) table in $(TIMING_OUT)/cases/crossing_paths_cut.txt)

# Cutting the half_clk to core_clk paths alone leaves that direction's row empty
timing-crossings-return-case:
	$(call timing_case,crossing_return_cut,scripts/timing_crossings.tcl,^crossings: FAIL csa_port: no register pair crosses from half_clk to core_clk,crossings: FAIL (1 failed)$(TIMING_COMMA) table in $(TIMING_OUT)/cases/crossing_return_cut.txt)

# A half_clk 150 ps late breaks the skew of both directions at their register pairs
timing-crossings-skew-case:
	$(call timing_case,clock_half_late,scripts/timing_crossings.tcl,^crossings: SS csa_port half_clk to core_clk skew -1[0-9][0-9]\.[0-9] ps.* FAIL,crossings: FAIL (2 failed)$(TIMING_COMMA) table in $(TIMING_OUT)/cases/clock_half_late.txt)

# A setup uncertainty that no core_clk path meets
timing-flat-case:
	$(call timing_case,flat_setup_miss,scripts/timing_flat.tcl,^flat: func SS setup core_clk.* FAIL,flat: FAIL (1 failed)$(TIMING_COMMA) table in $(TIMING_OUT)/cases/flat_setup_miss.txt)
