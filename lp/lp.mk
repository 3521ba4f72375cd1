# Release 1.2: power recovery
# A new implementation of the 1.1 function. The enables of lp/rtl.patch are applied on top of the
# ECO 1 patches to a copy in the build folder, and the chip is built anew from that copy with clock
# gates inferred on the core clock. Releases 1.0 and 1.1 keep their sources and scripts.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO1_PATCHES) lp/rtl.patch
LP_DESIGN := $(LP_DIR)/design.json
LP_RTL = $(shell cat $(LP_DIR)/rtl.f)
LP_CONFIG := signoff/bbm_chip_lp.toml

.PHONY: lp-src lp-model lp-synth

# Copy the sources and apply the ECO 1 and power patches
LP_SRC_RUN := rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && \
  cp --parents $(ECO1_COPIED) $(LP_SRC) && \
  for patch in $(LP_PATCHES); do \
    echo "lp: applying $$patch"; \
    patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
  done && \
  python3 eco/design_json.py $(LP_SRC) $(LP_DESIGN)

lp-src: $(LP_DESIGN)

$(LP_DESIGN): FORCE
	$(call stage,$(LP_DIR)/src_stamp,$(ECO1_COPIED) $(LP_PATCHES) eco/design_json.py lp/lp.mk,$(LP_DESIGN),$(LP_SRC_RUN))

# Model tests of the copy, whose model is that of 1.1
lp-model: lp-src python-packages
	python3 -m pytest -q $(LP_SRC)/tests/test_model.py

# Synthesis with clock gates on the core clock
# Synthesis reads the test clock selects as buffers and the constraints without the chip reset's
# exceptions (tools/synthesis_view.py), since it infers no gate behind a clock multiplexer or on a
# path under an exception. The multiplexers go back into the netlist after it.
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_RAW_DIR := $(LP_SYNTH_DIR)/raw
LP_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_SYNTH_RUN := mkdir -p $(LP_RAW_DIR) && \
  python3 tools/synthesis_view.py prepare $(LP_DIR)/rtl.f $(FUNC_SDC) $(LP_RAW_DIR) && \
  env BBM_TOP=$(TOP) BBM_OUT=$(LP_RAW_DIR) BBM_FILES=$(LP_RAW_DIR)/rtl.f BBM_SDC=$(LP_RAW_DIR)/func.sdc \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth_lp.tcl && \
  python3 tools/synthesis_view.py restore $(LP_RAW_DIR)/$(TOP).v $(LP_NETLIST)

lp-synth: $(LP_NETLIST)

$(LP_NETLIST): $(LP_DESIGN) FORCE
	$(call stage,$(LP_SYNTH_DIR),$(LP_DESIGN) $(LP_RTL) $(FUNC_SDC) tools/synth_lp.tcl tools/clock_mux_synthesis.sv tools/synthesis_view.py tools/tools.mk,$(LP_NETLIST),$(LP_SYNTH_RUN))

# Floorplan with the outline, pad ring, macro places and grid of 1.1
LP_FLOORPLAN_DIR := $(LP_DIR)/floorplan
LP_FLOORPLAN_DB := $(LP_FLOORPLAN_DIR)/floorplan.odb
LP_FLOW_SHARED := $(FLOW_SHARED) lp/settings.tcl
LP_FLOORPLAN_RUN := env BBM_NETLIST=$(LP_NETLIST) BBM_SDC=$(FUNC_SDC) BBM_IN= BBM_OUT=$(LP_FLOORPLAN_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit lp/floorplan.tcl

.PHONY: lp-floorplan lp-place lp-cts lp-route lp-final lp-extract lp-gds lp

lp-floorplan: $(LP_FLOORPLAN_DB)

$(LP_FLOORPLAN_DB): $(LP_NETLIST) FORCE
	$(call stage,$(LP_FLOORPLAN_DIR),$(LP_NETLIST) $(FUNC_SDC) lp/floorplan.tcl $(LP_FLOW_SHARED) tools/tools.mk,$(LP_FLOORPLAN_DB) $(LP_FLOORPLAN_DIR)/floorplan.def,$(LP_FLOORPLAN_RUN))

# Placement, as for 1.0
LP_PLACE_DIR := $(LP_DIR)/place
LP_PLACE_DB := $(LP_PLACE_DIR)/place.odb
LP_PLACE_RUN := env BBM_NETLIST=$(LP_NETLIST) BBM_SDC=$(FUNC_SDC) BBM_IN=$(LP_FLOORPLAN_DB) BBM_OUT=$(LP_PLACE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/place.tcl

lp-place: $(LP_PLACE_DB)

$(LP_PLACE_DB): $(LP_FLOORPLAN_DB) FORCE
	$(call stage,$(LP_PLACE_DIR),$(LP_FLOORPLAN_DB) $(LP_NETLIST) $(FUNC_SDC) flow/place.tcl $(FLOW_SHARED) tools/tools.mk,$(LP_PLACE_DB) $(LP_PLACE_DIR)/place.def,$(LP_PLACE_RUN))

# Leaf gates regrouped by place, clock trees and timing repair
LP_CTS_DIR := $(LP_DIR)/cts
LP_CTS_DB := $(LP_CTS_DIR)/cts.odb
LP_BACKEND_SHARED := $(BACKEND_SHARED) lp/settings.tcl lp/clock_walk.tcl lp/leaf_gates.tcl
LP_CTS_RUN := env BBM_IN=$(LP_PLACE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(LP_CTS_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit lp/cts.tcl

lp-cts: $(LP_CTS_DB)

$(LP_CTS_DB): $(LP_PLACE_DB) FORCE
	$(call stage,$(LP_CTS_DIR),$(LP_PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) lp/cts.tcl $(LP_BACKEND_SHARED),$(LP_CTS_DB) $(LP_CTS_DIR)/cts.def,$(LP_CTS_RUN))

# Routing, as for 1.0
LP_ROUTE_DIR := $(LP_DIR)/route
LP_ROUTE_DB := $(LP_ROUTE_DIR)/route.odb
LP_ROUTE_RUN := env BBM_IN=$(LP_CTS_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(LP_ROUTE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/route.tcl

lp-route: $(LP_ROUTE_DB)

$(LP_ROUTE_DB): $(LP_CTS_DB) FORCE
	$(call stage,$(LP_ROUTE_DIR),$(LP_CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(BACKEND_SHARED),$(LP_ROUTE_DB) $(LP_ROUTE_DIR)/route.def,$(LP_ROUTE_RUN))

# Power recovery on the routed chip
LP_RECOVER_DIR := $(LP_DIR)/recover
LP_RECOVER_DB := $(LP_RECOVER_DIR)/recover.odb
LP_RECOVER_RUN := env BBM_IN=$(LP_ROUTE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(LP_RECOVER_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit lp/recover.tcl

.PHONY: lp-recover

lp-recover: $(LP_RECOVER_DB)

$(LP_RECOVER_DB): $(LP_ROUTE_DB) FORCE
	$(call stage,$(LP_RECOVER_DIR),$(LP_ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) lp/recover.tcl $(BACKEND_SHARED),$(LP_RECOVER_DB) $(LP_RECOVER_DIR)/recover.def,$(LP_RECOVER_RUN))

# Fill cells, checks and the views that sign-off reads, as for 1.0
LP_FINAL_DIR := $(LP_DIR)/final
LP_FINAL_DB := $(LP_FINAL_DIR)/final.odb
LP_FINAL_DEF := $(LP_FINAL_DIR)/$(TOP).def
LP_FINAL_NETLIST := $(LP_FINAL_DIR)/$(TOP).v
LP_FINAL_RUN := env BBM_IN=$(LP_RECOVER_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(LP_FINAL_DIR) \
  BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit flow/final.tcl

lp-final: $(LP_FINAL_DB)

$(LP_FINAL_DB): $(LP_RECOVER_DB) FORCE
	$(call stage,$(LP_FINAL_DIR),$(LP_RECOVER_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/final.tcl $(BACKEND_SHARED),$(LP_FINAL_DB) $(LP_FINAL_DEF) $(LP_FINAL_NETLIST),$(LP_FINAL_RUN))

# Parasitics of every corner
LP_EXTRACT_DIR := $(LP_DIR)/extract
LP_EXTRACT_RUN := env BBM_DEF=$(LP_FINAL_DEF) BBM_VIEWS=$(LP_FINAL_DIR)/views.txt BBM_OUT=$(LP_EXTRACT_DIR) $(EXTRACT) flow/extract.tcl

lp-extract: $(LP_EXTRACT_DIR)/typ.spef

$(LP_EXTRACT_DIR)/typ.spef: $(LP_FINAL_DB) FORCE
	$(call stage,$(LP_EXTRACT_DIR),$(LP_FINAL_DEF) $(LP_FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk,$(addprefix $(LP_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),$(LP_EXTRACT_RUN))

# Stream, seal ring and fill, as for 1.0
LP_GDS_DIR := $(LP_DIR)/gds
LP_MERGED_GDS := $(LP_GDS_DIR)/$(TOP).gds
LP_GDS := $(LP_FINAL_DIR)/$(TOP).gds
LP_SEAL_FILL_DIR := $(LP_DIR)/fill
LP_GDS_RUN := env BBM_DEF=$(LP_FINAL_DEF) BBM_GDS=$(LP_MERGED_GDS) $(GDS_PYTHON) flow/gds.py
LP_FILL_RUN := env BBM_IN=$(LP_MERGED_GDS) BBM_DEF=$(LP_FINAL_DEF) BBM_GDS=$(LP_GDS) BBM_OUT=$(LP_SEAL_FILL_DIR) \
  BBM_THREADS=$(THREADS) $(GDS_PYTHON) flow/fill.py

$(LP_MERGED_GDS): $(LP_FINAL_DB) FORCE
	$(call stage,$(LP_GDS_DIR),$(LP_FINAL_DEF) $(LP_FINAL_DIR)/views.txt flow/gds.py,$(LP_MERGED_GDS),$(LP_GDS_RUN))

lp-gds: $(LP_GDS)

$(LP_GDS): $(LP_MERGED_GDS) FORCE
	$(call stage,$(LP_SEAL_FILL_DIR),$(LP_MERGED_GDS) $(LP_FINAL_DEF) flow/fill.py flow/density.py $(SEAL_FILL_KIT),$(LP_GDS) $(LP_SEAL_FILL_DIR)/density.txt,$(LP_FILL_RUN))

lp: $(LP_GDS) $(LP_EXTRACT_DIR)/typ.spef

# Clock report of release 1.2, walked through the leaf gates to the registers
# It reads the routed design with extracted wires, or with LP_CLOCK_STAGE=cts the tree on estimates.
LP_CLOCK_DIR := $(LP_DIR)/clock
LP_CLOCK_STAGE ?= final
LP_CLOCK_DB := $(LP_DIR)/$(LP_CLOCK_STAGE)/$(LP_CLOCK_STAGE).odb
LP_CLOCK_REPORT_DIR := $(LP_CLOCK_DIR)/$(LP_CLOCK_STAGE)
LP_CLOCK_INPUTS := $(LP_CLOCK_DB) $(FUNC_SDC) $(SHIFT_SDC) lp/clock_report.tcl lp/clock_walk.tcl \
  flow/clock_report.tcl $(BACKEND_SHARED)
LP_CLOCK_RUN := for corner in $(CLOCK_CORNERS); do \
  env BBM_IN=$(LP_CLOCK_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(LP_CLOCK_REPORT_DIR) BBM_CORNER=$$corner \
  BBM_THREADS=$(THREADS) $(PNR) -exit lp/clock_report.tcl || exit 1; done
LP_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(addprefix $(LP_CLOCK_REPORT_DIR)/clock_$(corner),.txt .json))

.PHONY: lp-clock-report lp-check-clock lp-check-clock-bad lp-trunk-doc

lp-clock-report: $(LP_CLOCK_DB)
	$(call stage,$(LP_CLOCK_REPORT_DIR),$(LP_CLOCK_INPUTS),$(LP_CLOCK_REPORTS),$(LP_CLOCK_RUN))

# Clock targets of the specification with the registers counted behind the leaf gates
lp-check-clock: lp-clock-report
	python3 lp/check_clock.py $(LP_CLOCK_REPORT_DIR)

# Copies of the reports that the clock check must refuse, each for its own reason
LP_CLOCK_BAD_DIR := $(LP_CLOCK_DIR)/bad

lp-check-clock-bad: lp-clock-report
	python3 tests/cases/clock_lp/make_bad.py $(LP_CLOCK_REPORT_DIR) $(LP_CLOCK_BAD_DIR)
	@cases=$$(cat $(LP_CLOCK_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "lp-check-clock-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  reason=$$(cat $(LP_CLOCK_BAD_DIR)/$$case/reason.txt); \
	  if python3 lp/check_clock.py $(LP_CLOCK_BAD_DIR)/$$case > $(LP_CLOCK_BAD_DIR)/$$case.log 2>&1; then \
	    echo "lp-check-clock-bad: $$case passed, see $(LP_CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -qF -- "FAIL $$reason" $(LP_CLOCK_BAD_DIR)/$$case.log || ! grep -q "FAIL 1 problems" $(LP_CLOCK_BAD_DIR)/$$case.log; then \
	    echo "lp-check-clock-bad: $$case did not fail on '$$reason' alone, see $(LP_CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "lp-check-clock-bad: $$case fails as it must: $$(grep -m 1 -F -- "FAIL $$reason" $(LP_CLOCK_BAD_DIR)/$$case.log)"; \
	  fi; \
	done

# Trunk plan as built for release 1.2, from the clock report of a named run
# make lp-trunk-doc RUN=name COMMIT=hash
lp-trunk-doc: lp-check-clock
	@if [ -z "$(RUN)" ] || [ "$(RUN)" = local ] || [ -z "$(COMMIT)" ]; then echo "lp-trunk-doc: give RUN=run name and COMMIT=commit"; exit 1; fi
	python3 lp/trunk_doc.py $(LP_CLOCK_REPORT_DIR) --run "$(RUN)" --commit "$(COMMIT)" --out doc/trunk_1.2.rst --target lp-trunk-doc

# Clock enables of the leaf gates against the workload's buckets
ENABLES_DIR := $(LP_DIR)/enables
ENABLES_TOOLS := env THREADS=$(THREADS) VERILATE="$(VERILATE)" CELL_MODELS="$(CELL_MODELS)"
ENABLES_ACTIVITY := $(ENABLES_TOOLS) python3 lp/enable_activity.py
ENABLES_CHECK := python3 lp/check_enables.py

# Release 1.1 netlist and bench for the cases with one synthetic leaf gate
ENABLES_BASE ?= $(ECO1_FINAL_NETLIST)
ENABLES_BASE_DESIGN ?= $(ECO1_DESIGN)
ENABLES_CASES := $(ENABLES_DIR)/cases

.PHONY: lp-enables lp-enables-bad lp-enables-cases

# Run a check that must fail with the given message, keeping its log
define enables_fail
	@if $(2) > $(3) 2>&1; then \
	  echo "$(1): passed, see $(3)"; exit 1; \
	elif ! grep -q "check_enables: FAIL.*$(4)" $(3); then \
	  echo "$(1): did not fail on its enables, see $(3)"; exit 1; \
	else \
	  echo "$(1): fails as it must:"; grep "check_enables: FAIL" $(3); \
	fi
endef

lp-enables: $(LP_FINAL_NETLIST)
	$(ENABLES_ACTIVITY) $(LP_FINAL_NETLIST) --design $(LP_DESIGN) --build $(ENABLES_DIR)/activity
	$(ENABLES_CHECK) $(LP_FINAL_NETLIST) --activity $(ENABLES_DIR)/activity --require-gates \
	  --report $(ENABLES_DIR)/gates.tsv

# A copy with one datapath enable tied high, and a dump in which one datapath gate never opens
lp-enables-bad: lp-enables
	python3 tests/cases/lp/open_enable.py $(LP_FINAL_NETLIST) $(ENABLES_DIR)/bad/open.v
	$(ENABLES_ACTIVITY) $(ENABLES_DIR)/bad/open.v --design $(LP_DESIGN) --build $(ENABLES_DIR)/bad/open
	$(call enables_fail,lp-enables-bad open,$(ENABLES_CHECK) $(ENABLES_DIR)/bad/open.v \
	  --activity $(ENABLES_DIR)/bad/open,$(ENABLES_DIR)/bad/open.log,edges over the bound)
	python3 tests/cases/lp/stuck_gate.py $(LP_FINAL_NETLIST) $(ENABLES_DIR)/activity $(ENABLES_DIR)/bad/stuck
	$(call enables_fail,lp-enables-bad stuck,$(ENABLES_CHECK) $(LP_FINAL_NETLIST) \
	  --activity $(ENABLES_DIR)/bad/stuck,$(ENABLES_DIR)/bad/stuck.log,never opens)

# One leaf gate put into the 1.1 netlist in the deconvolution and at the accumulator read registers
lp-enables-cases: $(ENABLES_BASE)
	@for unit in deconv accumulator; do \
	  python3 tests/cases/lp/leaf_gate.py $(ENABLES_BASE) $(ENABLES_CASES)/$$unit/leaf.v --unit $$unit && \
	  $(ENABLES_ACTIVITY) $(ENABLES_CASES)/$$unit/leaf.v --design $(ENABLES_BASE_DESIGN) \
	    --build $(ENABLES_CASES)/$$unit/leaf && \
	  $(ENABLES_CHECK) $(ENABLES_CASES)/$$unit/leaf.v --activity $(ENABLES_CASES)/$$unit/leaf --require-gates && \
	  python3 tests/cases/lp/open_enable.py $(ENABLES_CASES)/$$unit/leaf.v $(ENABLES_CASES)/$$unit/open.v && \
	  $(ENABLES_ACTIVITY) $(ENABLES_CASES)/$$unit/open.v --design $(ENABLES_BASE_DESIGN) \
	    --build $(ENABLES_CASES)/$$unit/open || exit 1; \
	done
	$(call enables_fail,lp-enables-cases deconv open,$(ENABLES_CHECK) $(ENABLES_CASES)/deconv/open.v \
	  --activity $(ENABLES_CASES)/deconv/open,$(ENABLES_CASES)/deconv/open.log,edges over the bound)
	$(call enables_fail,lp-enables-cases accumulator open,$(ENABLES_CHECK) $(ENABLES_CASES)/accumulator/open.v \
	  --activity $(ENABLES_CASES)/accumulator/open,$(ENABLES_CASES)/accumulator/open.log,edges over the bound)
	python3 tests/cases/lp/stuck_gate.py $(ENABLES_CASES)/deconv/leaf.v $(ENABLES_CASES)/deconv/leaf \
	  $(ENABLES_CASES)/deconv/stuck
	$(call enables_fail,lp-enables-cases deconv stuck,$(ENABLES_CHECK) $(ENABLES_CASES)/deconv/leaf.v \
	  --activity $(ENABLES_CASES)/deconv/stuck,$(ENABLES_CASES)/deconv/stuck.log,never opens)
	$(call enables_fail,lp-enables-cases no gate,$(ENABLES_CHECK) $(ENABLES_BASE) --require-gates \
	  --activity $(ENABLES_CASES)/deconv/leaf,$(ENABLES_CASES)/no_gate.log,has no leaf gate)
