# Clock tree, routing, final and GDS stages

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
CLOCK_DIR := $(BUILD)/clock

CTS_DB := $(CTS_DIR)/cts.odb
ROUTE_DB := $(ROUTE_DIR)/route.odb
FINAL_DB := $(FINAL_DIR)/final.odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
GDS := $(FINAL_DIR)/$(TOP).gds

SHIFT_SDC := constraints/shift.sdc
BACKEND_SHARED := flow/common.tcl flow/settings.tcl flow/scan.tcl tools/tools.mk
GDS_PYTHON := $(or $(PYTHON_EXE),/opt/eda/bin/python)

.PHONY: cts route final extract gds fill fill-bad clock-report check-clock check-clock-bad trunk-doc clean-backend

# Clock tree and timing repair
CTS_INPUTS := $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl $(BACKEND_SHARED)
CTS_RUN := env BBM_IN=$(PLACE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(CTS_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/cts.tcl

cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DB) FORCE
	$(call stage,$(CTS_DIR),$(CTS_INPUTS),$(CTS_DB) $(CTS_DIR)/cts.def,$(CTS_RUN))

# Global and detailed routing
ROUTE_INPUTS := $(CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(BACKEND_SHARED)
ROUTE_RUN := env BBM_IN=$(CTS_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(ROUTE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/route.tcl

route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) FORCE
	$(call stage,$(ROUTE_DIR),$(ROUTE_INPUTS),$(ROUTE_DB) $(ROUTE_DIR)/route.def,$(ROUTE_RUN))

# Fill, final checks and the views that sign-off reads
FINAL_INPUTS := $(ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/final.tcl $(BACKEND_SHARED)
FINAL_RUN := env BBM_IN=$(ROUTE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(FINAL_DIR) BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/final.tcl

final: $(FINAL_DB)

$(FINAL_DB): $(ROUTE_DB) FORCE
	$(call stage,$(FINAL_DIR),$(FINAL_INPUTS),$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST),$(FINAL_RUN))

# Parasitics of every corner
EXTRACT_DIR := $(BUILD)/extract
EXTRACT_SPEFS := $(EXTRACT_DIR)/slow.spef $(EXTRACT_DIR)/typ.spef $(EXTRACT_DIR)/fast.spef
EXTRACT_INPUTS := $(FINAL_DEF) $(FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk
EXTRACT_RUN := env BBM_DEF=$(FINAL_DEF) BBM_VIEWS=$(FINAL_DIR)/views.txt BBM_OUT=$(EXTRACT_DIR) $(EXTRACT) flow/extract.tcl

extract: $(EXTRACT_DIR)/typ.spef

$(EXTRACT_DIR)/typ.spef: $(FINAL_DB) FORCE
	$(call stage,$(EXTRACT_DIR),$(EXTRACT_INPUTS),$(EXTRACT_SPEFS),$(EXTRACT_RUN))

# Layout stream without fill
GDS_DIR := $(BUILD)/gds
MERGED_GDS := $(GDS_DIR)/$(TOP).gds
GDS_INPUTS := $(FINAL_DEF) $(FINAL_DIR)/views.txt flow/gds.py
GDS_RUN := env BBM_DEF=$(FINAL_DEF) BBM_GDS=$(MERGED_GDS) $(GDS_PYTHON) flow/gds.py

$(MERGED_GDS): $(FINAL_DB) FORCE
	$(call stage,$(GDS_DIR),$(GDS_INPUTS),$(MERGED_GDS),$(GDS_RUN))

# Seal ring and fill, by the kit's own scripts, into the stream that sign-off reads
# The fill writes into the final folder, next to the DEF that sign-off reads, so it keeps a stamp
# folder of its own. The kit's scripts are inputs, so that a new kit fills again.
SEAL_FILL_DIR := $(BUILD)/fill
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_FILL_KIT := $(KIT_KLAYOUT)/tech/scripts/sealring.py $(KIT_KLAYOUT)/tech/scripts/filler.py \
  $(foreach step,ActGatP Metal TopMetal,$(KIT_KLAYOUT)/tech/macros/sg13g2_filler_$(step).lym) \
  $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
SEAL_FILL_INPUTS := $(MERGED_GDS) $(FINAL_DEF) flow/fill.py flow/density.py $(SEAL_FILL_KIT)
SEAL_FILL_RUN := env BBM_IN=$(MERGED_GDS) BBM_DEF=$(FINAL_DEF) BBM_GDS=$(GDS) BBM_OUT=$(SEAL_FILL_DIR) \
  BBM_THREADS=$(THREADS) $(GDS_PYTHON) flow/fill.py

gds fill: $(GDS)

$(GDS): $(MERGED_GDS) FORCE
	$(call stage,$(SEAL_FILL_DIR),$(SEAL_FILL_INPUTS),$(GDS) $(SEAL_FILL_DIR)/density.txt,$(SEAL_FILL_RUN))

# The density report must refuse a file that is no layout, and a missing one
fill-bad:
	@mkdir -p $(SEAL_FILL_DIR)/bad
	@for input in tests/cases/fill/not_a_layout.gds $(SEAL_FILL_DIR)/bad/missing.gds; do \
	  name=$$(basename $$input .gds); \
	  if $(GDS_PYTHON) flow/density.py $$input --report $(SEAL_FILL_DIR)/bad/$$name.txt > $(SEAL_FILL_DIR)/bad/$$name.log 2>&1; then \
	    echo "fill-bad: $$input passed, see $(SEAL_FILL_DIR)/bad/$$name.log"; exit 1; \
	  elif ! grep -q "density: FAIL" $(SEAL_FILL_DIR)/bad/$$name.log; then \
	    echo "fill-bad: $$input did not reach the input check, see $(SEAL_FILL_DIR)/bad/$$name.log"; exit 1; \
	  else \
	    echo "fill-bad: $$input fails as it must:"; grep "density: FAIL" $(SEAL_FILL_DIR)/bad/$$name.log; \
	  fi; \
	done

# Clock report at every corner
# It reads the routed design with extracted wires, or with CLOCK_STAGE=cts the tree on estimates.
CLOCK_STAGE ?= final
CLOCK_DB := $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb
CLOCK_CORNERS := slow typ fast
CLOCK_INPUTS := $(CLOCK_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/clock_report.tcl $(BACKEND_SHARED)
CLOCK_RUN := for corner in $(CLOCK_CORNERS); do \
  env BBM_IN=$(CLOCK_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(CLOCK_DIR)/$(CLOCK_STAGE) BBM_CORNER=$$corner \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/clock_report.tcl || exit 1; done

CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(addprefix $(CLOCK_DIR)/$(CLOCK_STAGE)/clock_$(corner),.txt .json))

clock-report: $(CLOCK_DB)
	$(call stage,$(CLOCK_DIR)/$(CLOCK_STAGE),$(CLOCK_INPUTS),$(CLOCK_REPORTS),$(CLOCK_RUN))

# Clock targets of the specification, judged at the slow corner
CLOCK_REPORT_DIR := $(CLOCK_DIR)/$(CLOCK_STAGE)

check-clock: clock-report
	python3 flow/check_clock.py $(CLOCK_REPORT_DIR)

# Copies of the reports that the clock check must refuse, each for its own reason
CLOCK_BAD_DIR := $(CLOCK_DIR)/bad

check-clock-bad: clock-report
	python3 tests/cases/clock/make_bad.py $(CLOCK_REPORT_DIR) $(CLOCK_BAD_DIR)
	@cases=$$(cat $(CLOCK_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "check-clock-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  reason=$$(cat $(CLOCK_BAD_DIR)/$$case/reason.txt); \
	  if python3 flow/check_clock.py $(CLOCK_BAD_DIR)/$$case > $(CLOCK_BAD_DIR)/$$case.log 2>&1; then \
	    echo "check-clock-bad: $$case passed, see $(CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -qF -- "FAIL $$reason" $(CLOCK_BAD_DIR)/$$case.log || ! grep -q "FAIL 1 problems" $(CLOCK_BAD_DIR)/$$case.log; then \
	    echo "check-clock-bad: $$case did not fail on '$$reason' alone, see $(CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "check-clock-bad: $$case fails as it must: $$(grep -m 1 -F -- "FAIL $$reason" $(CLOCK_BAD_DIR)/$$case.log)"; \
	  fi; \
	done

# Trunk plan as built, written from the clock report of a named run
# make trunk-doc RUN=name COMMIT=hash
trunk-doc: clock-report
	@if [ -z "$(RUN)" ] || [ -z "$(COMMIT)" ]; then echo "trunk-doc: give RUN=run name and COMMIT=commit"; exit 1; fi
	python3 flow/trunk_doc.py $(CLOCK_REPORT_DIR) --run "$(RUN)" --commit "$(COMMIT)" --out doc/trunk.rst

clean: clean-backend

clean-backend:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(EXTRACT_DIR) $(GDS_DIR) $(SEAL_FILL_DIR) $(CLOCK_DIR)
