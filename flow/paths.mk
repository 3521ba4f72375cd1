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

# Coupling of the metal fill, from an extraction with the fill shapes as one grounded net
# Sign-off extracts the database, which holds no fill. This estimate extracts a copy of the final
# DEF with the fill of the layout stream added, and times both modes on it.
fill-coupling: worst-paths
	@mkdir -p $(FILL_DIR)
	env BBM_GDS=$(GDS) BBM_DEF=$(FINAL_DEF) BBM_FILLED_DEF=$(FILL_DIR)/filled.def $(GDS_PYTHON) flow/fill_def.py
	env BBM_DEF=$(FILL_DIR)/filled.def BBM_VIEWS=$(FINAL_DIR)/views.txt BBM_OUT=$(FILL_DIR)/spef $(EXTRACT) flow/extract.tcl
	$(MAKE) worst-paths PATHS_DIR=$(FILL_DIR)/paths PATHS_SLOW_SPEF=$(FILL_DIR)/spef/slow.spef \
	  PATHS_TYP_SPEF=$(FILL_DIR)/spef/typ.spef PATHS_FAST_SPEF=$(FILL_DIR)/spef/fast.spef
	python3 flow/fill_margin.py $(PATHS_DIR)/worst_paths.txt $(FILL_DIR)/paths/worst_paths.txt | tee $(FILL_DIR)/margin.txt

# The stream before fill has no fill to add, and a report without its table rows must be refused
fill-coupling-bad:
	@mkdir -p $(FILL_DIR)/bad
	@if env BBM_GDS=$(MERGED_GDS) BBM_DEF=$(FINAL_DEF) BBM_FILLED_DEF=$(FILL_DIR)/bad/filled.def \
	    $(GDS_PYTHON) flow/fill_def.py > $(FILL_DIR)/bad/unfilled.log 2>&1; then \
	  echo "fill-coupling-bad: the stream without fill passed, see $(FILL_DIR)/bad/unfilled.log"; exit 1; \
	elif ! grep -q "fill_def: FAIL .* has no fill on" $(FILL_DIR)/bad/unfilled.log; then \
	  echo "fill-coupling-bad: the stream without fill failed elsewhere, see $(FILL_DIR)/bad/unfilled.log"; exit 1; \
	else \
	  echo "fill-coupling-bad: the stream without fill fails as it must:"; grep "fill_def: FAIL" $(FILL_DIR)/bad/unfilled.log; \
	fi
	@if python3 flow/fill_margin.py $(PATHS_DIR)/worst_paths.txt tests/cases/paths/no_rows.txt > $(FILL_DIR)/bad/rows.log 2>&1; then \
	  echo "fill-coupling-bad: the report without rows passed, see $(FILL_DIR)/bad/rows.log"; exit 1; \
	elif ! grep -q "fill_margin: FAIL .* of the 6 mode and corner rows" $(FILL_DIR)/bad/rows.log; then \
	  echo "fill-coupling-bad: the report without rows failed elsewhere, see $(FILL_DIR)/bad/rows.log"; exit 1; \
	else \
	  echo "fill-coupling-bad: the report without rows fails as it must:"; grep "fill_margin: FAIL" $(FILL_DIR)/bad/rows.log; \
	fi
