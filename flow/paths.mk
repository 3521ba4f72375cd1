# Worst paths and fill coupling of the routed chip

PATHS_DIR := $(BUILD)/paths
FILL_DIR := $(BUILD)/fill_coupling
PATHS_SLOW_SPEF ?= $(EXTRACT_DIR)/slow.spef
PATHS_TYP_SPEF ?= $(EXTRACT_DIR)/typ.spef
PATHS_FAST_SPEF ?= $(EXTRACT_DIR)/fast.spef
PATHS_REFERENCE ?= $(BUILD)/signoff/$(TOP)/report.json
PATHS_CASES := tests/cases/paths

PATHS_ENV := env BBM_IN=$(FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_THREADS=$(THREADS) \
  BBM_PNR="$(PNR)"

.PHONY: paths-checks worst-paths worst-paths-bad fill-coupling fill-coupling-bad

paths-checks: worst-paths worst-paths-bad fill-coupling fill-coupling-bad

# Worst setup and hold paths of both modes, each corner in its own session
# These read the final stage as it stands and never rebuild it: run make final first.
worst-paths:
	@mkdir -p $(PATHS_DIR)
	$(PATHS_ENV) BBM_SPEF_SLOW=$(PATHS_SLOW_SPEF) BBM_SPEF_TYP=$(PATHS_TYP_SPEF) BBM_SPEF_FAST=$(PATHS_FAST_SPEF) \
	  BBM_REFERENCE=$(PATHS_REFERENCE) BBM_OUT=$(PATHS_DIR) $(PNR) -exit flow/worst_paths.tcl 2>&1 | tee $(PATHS_DIR)/log.txt

# A missing fast SPEF, one that annotates a single net and constraints without clocks must fail
worst-paths-bad:
	@mkdir -p $(PATHS_DIR)/bad
	@for case in missing one_net; do \
	  spef=$(PATHS_CASES)/$$case.spef; \
	  if $(PATHS_ENV) BBM_SPEF_SLOW=$(PATHS_SLOW_SPEF) BBM_SPEF_TYP=$(PATHS_TYP_SPEF) BBM_SPEF_FAST=$$spef \
	      BBM_OUT=$(PATHS_DIR)/bad/$$case $(PNR) -exit flow/worst_paths.tcl > $(PATHS_DIR)/bad/$$case.log 2>&1; then \
	    echo "worst-paths-bad: the $$case fast SPEF passed, see $(PATHS_DIR)/bad/$$case.log"; exit 1; \
	  elif ! grep -q "no parasitics at\|without parasitics" $(PATHS_DIR)/bad/$$case.log \
	      $(PATHS_DIR)/bad/$$case/func_fast.log 2>/dev/null; then \
	    echo "worst-paths-bad: the $$case fast SPEF failed elsewhere, see $(PATHS_DIR)/bad/$$case.log"; exit 1; \
	  else \
	    echo "worst-paths-bad: the $$case fast SPEF fails as it must:"; \
	    grep -h "no parasitics at\|without parasitics" $(PATHS_DIR)/bad/$$case.log $(PATHS_DIR)/bad/$$case/func_fast.log 2>/dev/null | head -1; \
	  fi; \
	done
	@if $(PATHS_ENV) BBM_SDC=$(PATHS_CASES)/no_clocks.sdc BBM_SPEF_SLOW=$(PATHS_SLOW_SPEF) BBM_SPEF_TYP=$(PATHS_TYP_SPEF) \
	    BBM_SPEF_FAST=$(PATHS_FAST_SPEF) BBM_OUT=$(PATHS_DIR)/bad/no_clocks $(PNR) -exit flow/worst_paths.tcl \
	    > $(PATHS_DIR)/bad/no_clocks.log 2>&1; then \
	  echo "worst-paths-bad: the constraints without clocks passed, see $(PATHS_DIR)/bad/no_clocks.log"; exit 1; \
	elif ! grep -q "paths found" $(PATHS_DIR)/bad/no_clocks/func_slow.log; then \
	  echo "worst-paths-bad: the constraints without clocks failed elsewhere, see $(PATHS_DIR)/bad/no_clocks.log"; exit 1; \
	else \
	  echo "worst-paths-bad: the constraints without clocks fail as they must:"; \
	  grep -h "paths found" $(PATHS_DIR)/bad/no_clocks/func_slow.log; \
	fi

# Coupling of metal fill on every routed net, timed at the slow and fast corners
fill-coupling:
	@mkdir -p $(FILL_DIR)
	$(PATHS_ENV) BBM_SPEF_SLOW=$(PATHS_SLOW_SPEF) BBM_SPEF_FAST=$(PATHS_FAST_SPEF) BBM_OUT=$(FILL_DIR) \
	  $(PNR) -exit flow/fill_coupling.tcl 2>&1 | tee $(FILL_DIR)/log.txt

# Extraction rules without the tables of the layers must fail, and so must a missing slow SPEF
fill-coupling-bad:
	@mkdir -p $(FILL_DIR)/bad
	@if $(PATHS_ENV) BBM_SPEF_SLOW=$(PATHS_SLOW_SPEF) BBM_SPEF_FAST=$(PATHS_FAST_SPEF) BBM_RULES=$(PATHS_CASES)/no_tables.rules \
	    BBM_OUT=$(FILL_DIR)/bad $(PNR) -exit flow/fill_coupling.tcl > $(FILL_DIR)/bad/rules.log 2>&1; then \
	  echo "fill-coupling-bad: the rules without tables passed, see $(FILL_DIR)/bad/rules.log"; exit 1; \
	elif ! grep -q "no capacitance table\|has no table" $(FILL_DIR)/bad/rules.log; then \
	  echo "fill-coupling-bad: the rules without tables failed elsewhere, see $(FILL_DIR)/bad/rules.log"; exit 1; \
	else \
	  echo "fill-coupling-bad: the rules without tables fail as they must:"; grep -h "fill coupling:" $(FILL_DIR)/bad/rules.log; \
	fi
	@if $(PATHS_ENV) BBM_SPEF_SLOW=$(PATHS_CASES)/missing.spef BBM_SPEF_FAST=$(PATHS_FAST_SPEF) \
	    BBM_OUT=$(FILL_DIR)/bad $(PNR) -exit flow/fill_coupling.tcl > $(FILL_DIR)/bad/spef.log 2>&1; then \
	  echo "fill-coupling-bad: the missing slow SPEF passed, see $(FILL_DIR)/bad/spef.log"; exit 1; \
	elif ! grep -q "has no parasitics at" $(FILL_DIR)/bad/spef.log; then \
	  echo "fill-coupling-bad: the missing slow SPEF failed elsewhere, see $(FILL_DIR)/bad/spef.log"; exit 1; \
	else \
	  echo "fill-coupling-bad: the missing slow SPEF fails as it must:"; grep -h "has no parasitics at" $(FILL_DIR)/bad/spef.log; \
	fi
