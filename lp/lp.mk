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
	$(call stage,$(LP_DIR)/src_stamp,$(ECO1_COPIED) $(LP_PATCHES) eco/design_json.py,$(LP_DESIGN),$(LP_SRC_RUN))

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

# Equivalence of the synthesized, placed and final netlists with the RTL of 1.2
# The checker reads a clock gate as an enable only behind a plain clock, so each netlist is proved
# with its four test clock selects read as the buffers that synthesis saw, against the sources that
# synthesis read, with the gates read as enables from the chip reset. The selects are the same
# cells on the same nets in both, which the round trip of the netlist through both readings shows,
# equal to the netlist but for white space.
LP_EQUIV_DIR := $(LP_DIR)/equiv
LP_RAW_RTL = $(shell cat $(LP_RAW_DIR)/rtl.f)
LP_EQUIV_ENV = env TOP=$(TOP) RTL="$(LP_RAW_RTL)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(CURDIR)/tools/equiv_gated.sh
LP_EQUIV_INPUTS = $(LP_DESIGN) $(LP_RTL) tools/clock_mux_synthesis.sv tools/synthesis_view.py tools/equiv.sh tools/equiv_gated.sh \
  $(wildcard tools/pads/*.v) tools/tools.mk
LP_PLACED_NETLIST := $(LP_EQUIV_DIR)/place/placed.v
LP_WRITE_PLACED := mkdir -p $(LP_EQUIV_DIR)/place && echo "read_db $(LP_PLACE_DB)" > $(LP_EQUIV_DIR)/place/write.tcl && \
  echo "write_verilog $(LP_PLACED_NETLIST)" >> $(LP_EQUIV_DIR)/place/write.tcl && \
  $(PNR) -exit $(LP_EQUIV_DIR)/place/write.tcl
# $(1) netlist, $(2) work folder
lp_equiv_run = mkdir -p $(2)/view && python3 tools/synthesis_view.py view $(1) $(2)/view/net.v && \
  python3 tools/synthesis_view.py restore $(2)/view/net.v $(2)/view/back.v && \
  cmp <(tr -d ' \t\n' < $(2)/view/back.v) <(tr -d ' \t\n' < $(1)) && \
  $(LP_EQUIV_ENV) tools/equiv.sh $(2)/view/net.v $(2)/proof $(LP_RAW_DIR)/hints && cp $(2)/proof/result.txt $(2)/result.txt

.PHONY: lp-equiv lp-equiv-synth lp-equiv-place lp-equiv-final lp-equiv-bad

lp-equiv: lp-equiv-synth lp-equiv-place lp-equiv-final

lp-equiv-synth: $(LP_NETLIST)
	$(call stage,$(LP_EQUIV_DIR)/synth,$(LP_EQUIV_INPUTS) $(LP_NETLIST),$(LP_EQUIV_DIR)/synth/result.txt,$(call lp_equiv_run,$(LP_NETLIST),$(LP_EQUIV_DIR)/synth))

lp-equiv-place: $(LP_PLACE_DB)
	$(call stage,$(LP_EQUIV_DIR)/place,$(LP_EQUIV_INPUTS) $(LP_PLACE_DB),$(LP_EQUIV_DIR)/place/result.txt,$(LP_WRITE_PLACED) && $(call lp_equiv_run,$(LP_PLACED_NETLIST),$(LP_EQUIV_DIR)/place))

lp-equiv-final: $(LP_FINAL_DB)
	$(call stage,$(LP_EQUIV_DIR)/final,$(LP_EQUIV_INPUTS) $(LP_FINAL_NETLIST),$(LP_EQUIV_DIR)/final/result.txt,$(call lp_equiv_run,$(LP_FINAL_NETLIST),$(LP_EQUIV_DIR)/final))

# The final netlist against the RTL of release 1.0, whose marker check differs at the ports, must
# fail, or the proof shows nothing of the sources it reads
lp-equiv-bad: lp-equiv-final
	@mkdir -p $(LP_EQUIV_DIR)/against_1.0
	printf "%s\n" $(RTL) | sed 's|.*/clock_mux.sv$$|tools/clock_mux_synthesis.sv|' > $(LP_EQUIV_DIR)/against_1.0/rtl.f
	@if env TOP=$(TOP) RTL="$$(cat $(LP_EQUIV_DIR)/against_1.0/rtl.f)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) \
	    EQUIV=$(CURDIR)/tools/equiv_gated.sh tools/equiv.sh $(LP_EQUIV_DIR)/final/view/net.v $(LP_EQUIV_DIR)/against_1.0/proof \
	    $(LP_RAW_DIR)/hints > $(LP_EQUIV_DIR)/against_1.0.log 2>&1; then \
	  echo "lp-equiv-bad: the 1.2 netlist passed against the 1.0 RTL, see $(LP_EQUIV_DIR)/against_1.0.log"; exit 1; \
	elif ! grep -q "equiv: FAIL" $(LP_EQUIV_DIR)/against_1.0.log; then \
	  echo "lp-equiv-bad: the check against the 1.0 RTL did not run, see $(LP_EQUIV_DIR)/against_1.0.log"; exit 1; \
	else \
	  echo "lp-equiv-bad: the 1.2 netlist differs from the 1.0 RTL as it must:"; \
	  grep -m 2 "Verdict\|equiv: FAIL" $(LP_EQUIV_DIR)/against_1.0.log; \
	fi

# Valid tags clear after every flush, in the bench's resets run and under random flushes into the
# correlator and the fit, so that no flush opens a leaf gate in a cycle without a bucket
LP_FLUSH_DIR := $(LP_DIR)/flush
LP_FLUSH_TOOLS := env SIM="$(SIM)"

.PHONY: lp-flush lp-flush-bad

lp-flush: $(LP_DESIGN)
	$(LP_FLUSH_TOOLS) python3 lp/check_flush.py $(LP_DESIGN) --build $(LP_FLUSH_DIR)/good

# The two mutants that hold a valid tag open through a flush must fail
lp-flush-bad: $(LP_DESIGN)
	@mkdir -p $(LP_FLUSH_DIR)
	@for mutant in correlation_out fit_diff; do \
	  if $(LP_FLUSH_TOOLS) python3 lp/check_flush.py $(LP_DESIGN) --build $(LP_FLUSH_DIR)/$$mutant --mutant $$mutant \
	      > $(LP_FLUSH_DIR)/$$mutant.log 2>&1; then \
	    echo "lp-flush-bad: the mutant $$mutant passed, see $(LP_FLUSH_DIR)/$$mutant.log"; exit 1; \
	  elif ! grep -q "check_flush: FAIL .*valid tags set after a flush" $(LP_FLUSH_DIR)/$$mutant.log; then \
	    echo "lp-flush-bad: the mutant $$mutant failed elsewhere, see $(LP_FLUSH_DIR)/$$mutant.log"; exit 1; \
	  else \
	    echo "lp-flush-bad: the mutant $$mutant fails as it must: $$(grep 'check_flush: FAIL' $(LP_FLUSH_DIR)/$$mutant.log)"; \
	  fi; \
	done

# Own checks of the 1.2 chip, as for 1.0
LP_SIGNOFF_REPORT := $(BUILD)/signoff/bbm_chip_lp/report.json
LP_LAYERS_BAD_DIR := $(LP_DIR)/check/bad_layers

.PHONY: lp-check-floorplan lp-netlist-checks lp-bench-checks lp-paths-checks lp-power-table lp-power-table-bad signoff-lp

lp-check-floorplan: $(LP_FINAL_DB)
	python3 flow/check_floorplan.py $(LP_FINAL_DEF)
	python3 tests/cases/floorplan/bad_layers.py $(LP_FINAL_DEF) $(LP_LAYERS_BAD_DIR)
	@if python3 flow/check_floorplan.py $(LP_LAYERS_BAD_DIR)/bad_layers.def > $(LP_LAYERS_BAD_DIR)/check.log; then \
	  echo "lp-check-floorplan: $(LP_LAYERS_BAD_DIR)/bad_layers.def passed, see $(LP_LAYERS_BAD_DIR)/check.log"; exit 1; \
	elif ! diff <(sort $(LP_LAYERS_BAD_DIR)/expected.txt) \
	    <(grep ': FAIL' $(LP_LAYERS_BAD_DIR)/check.log | grep -v ' problems in ' | sort) > $(LP_LAYERS_BAD_DIR)/diff.txt; then \
	  echo "lp-check-floorplan: the bad layers did not fail as expected, see $(LP_LAYERS_BAD_DIR)/diff.txt"; exit 1; \
	else \
	  echo "lp-check-floorplan: bad_layers.def fails as it must:"; grep ': FAIL' $(LP_LAYERS_BAD_DIR)/check.log; \
	fi

lp-netlist-checks: $(LP_FINAL_DB) lp-extract
	$(MAKE) netlist-checks CHECK_STAGE=lp_final CHECK_DB=$(LP_FINAL_DB) CHECK_SPEF=$(LP_EXTRACT_DIR)/typ.spef \
	  SCAN_REPORT=$(LP_PLACE_DIR)/log.txt XCHECK_RTL="--rtl-list $(LP_DIR)/rtl.f"

lp-bench-checks: $(LP_DESIGN)
	$(CHECK_TOOLS) python3 tb/run_gate_probes.py --build $(LP_DIR)/gate_probes --rtl $(LP_SRC)/rtl

lp-paths-checks: $(LP_GDS) lp-extract
	$(MAKE) worst-paths worst-paths-bad fill-coupling fill-coupling-bad FINAL_DB=$(LP_FINAL_DB) FINAL_DEF=$(LP_FINAL_DEF) \
	  FINAL_DIR=$(LP_FINAL_DIR) GDS=$(LP_GDS) MERGED_GDS=$(LP_MERGED_GDS) EXTRACT_DIR=$(LP_EXTRACT_DIR) \
	  PATHS_DIR=$(LP_DIR)/worst_paths FILL_DIR=$(LP_DIR)/fill_coupling PATHS_REFERENCE=$(LP_SIGNOFF_REPORT)

# Power by group, unit, register class and clock domain, 1.1 against 1.2, from the sign-off runs
lp-power-table:
	python3 flow/power_table.py $(BUILD)/signoff/bbm_chip_eco1/power/instances.tsv $(ECO1_FINAL_NETLIST) \
	  --after $(BUILD)/signoff/bbm_chip_lp/power/instances.tsv $(LP_FINAL_NETLIST) --out $(LP_DIR)/power_table

lp-power-table-bad: lp-power-table
	python3 tests/cases/power_table/make_bad.py $(BUILD)/signoff/bbm_chip_lp $(LP_FINAL_NETLIST) $(LP_DIR)/power_table/bad

# Whole sign-off of the 1.2 chip, then its own checks
signoff-lp: lp
	$(MAKE) lp-model lp-equiv lp-equiv-bad lp-check-clock lp-check-clock-bad lp-check-floorplan lp-enables lp-enables-bad \
	  lp-flush lp-flush-bad
	status=0; signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) lp-netlist-checks lp-bench-checks lp-paths-checks lp-power-table lp-power-table-bad && \
	exit $$status

# Hand-off views of release 1.2, beside those of 1.0 and 1.1
LP_HANDOFF_DIR := $(BUILD)/handoff_1.2
LP_VIEWS_DIR := $(LP_DIR)/views
LP_LAYOUT_VIEWS := $(addprefix $(LP_HANDOFF_DIR)/$(TOP),.v _power.v _func.sdc _shift.sdc _bondpads.csv .lef)
LP_VIEW_INPUTS := $(LP_FINAL_DB) $(FUNC_SDC) flow/views.tcl $(BACKEND_SHARED)
LP_LAYOUT_VIEWS_RUN := env BBM_VIEW=layout BBM_IN=$(LP_FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_HANDOFF=$(LP_HANDOFF_DIR) BBM_OUT=$(LP_VIEWS_DIR)/layout BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl
lp_liberty = $(LP_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).lib
lp_spef = $(LP_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).spef
lp_corner_run = env BBM_VIEW=$(1) BBM_IN=$(LP_FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SPEF=$(LP_EXTRACT_DIR)/$(1).spef \
  BBM_LIBERTY=$(call lp_liberty,$(1)) BBM_SPEF_OUT=$(call lp_spef,$(1)) \
  BBM_HANDOFF=$(LP_HANDOFF_DIR) BBM_OUT=$(LP_VIEWS_DIR)/$(1) BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl
LP_HANDOFF_GDS := $(LP_HANDOFF_DIR)/$(TOP).gds
LP_HANDOFF_VIEWS := $(LP_HANDOFF_GDS) $(LP_LAYOUT_VIEWS) \
  $(foreach corner,$(VIEW_CORNERS),$(call lp_liberty,$(corner)) $(call lp_spef,$(corner)))
LP_HANDOFF_RUN := cp $(LP_GDS) $(LP_HANDOFF_GDS) && \
  for view in $(LP_HANDOFF_VIEWS); do \
    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
  done && \
  ( cd $(LP_HANDOFF_DIR) && for view in $(notdir $(LP_HANDOFF_VIEWS)); do \
    printf "%12d  %s  %s\n" $$(stat -c %s $$view) $$(sha256sum $$view | cut -d" " -f1) $$view; \
  done ) > $(LP_HANDOFF_DIR)/manifest.txt && \
  cat $(LP_HANDOFF_DIR)/manifest.txt

LP_VIEW_CORNER_TARGETS := $(VIEW_CORNERS:%=lp-views-%)

.PHONY: lp-views lp-views-layout $(LP_VIEW_CORNER_TARGETS) lp-handoff lp-handoff-check lp-handoff-check-bad

lp-views: lp-views-layout $(LP_VIEW_CORNER_TARGETS)

lp-views-layout: $(LP_FINAL_DB)
	$(call stage,$(LP_VIEWS_DIR)/layout,$(LP_VIEW_INPUTS) $(SHIFT_SDC),$(LP_LAYOUT_VIEWS),$(LP_LAYOUT_VIEWS_RUN))

$(LP_VIEW_CORNER_TARGETS): lp-views-%: $(LP_FINAL_DB) lp-extract
	$(call stage,$(LP_VIEWS_DIR)/$*,$(LP_VIEW_INPUTS) $(LP_EXTRACT_DIR)/$*.spef,$(call lp_liberty,$*) $(call lp_spef,$*),$(call lp_corner_run,$*))

lp-handoff: lp-views $(LP_GDS) lp-power-table
	$(call stage,$(LP_VIEWS_DIR)/handoff,$(LP_GDS) $(filter-out $(LP_HANDOFF_GDS),$(LP_HANDOFF_VIEWS)),$(LP_HANDOFF_VIEWS) $(LP_HANDOFF_DIR)/manifest.txt,$(LP_HANDOFF_RUN))
	@mkdir -p $(LP_HANDOFF_DIR)
	cp $(LP_DIR)/power_table/power_table.rst $(LP_HANDOFF_DIR)/power.rst

# The sign-off Liberty gives sign-off's slacks to 5 ps, as for 1.0. The kit's later revision of the
# cell Liberty reads the worst setup path of 1.2 at slow 72 ps slower, against 20 ps on 1.0's, since
# the recovery after routing left smaller cells on it, so its tolerance is 80 ps here.
LP_HANDOFF_TOLERANCE_NS := 0.080

lp-handoff-check:
	$(MAKE) handoff-check ECO1_SUBMAKE=1 HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_REFERENCE=$(LP_SIGNOFF_REPORT) \
	  HANDOFF_CHECK_DIR=$(BUILD)/check/handoff_1.2 HANDOFF_TOLERANCE_NS=$(LP_HANDOFF_TOLERANCE_NS)

lp-handoff-check-bad:
	$(MAKE) handoff-check-bad ECO1_SUBMAKE=1 HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_REFERENCE=$(LP_SIGNOFF_REPORT) \
	  HANDOFF_CHECK_DIR=$(BUILD)/check/handoff_1.2 HANDOFF_TOLERANCE_NS=$(LP_HANDOFF_TOLERANCE_NS)

# Views of all three releases
handoff: lp-handoff
ifndef ECO1_SUBMAKE
handoff-check: lp-handoff-check
handoff-check-bad: lp-handoff-check-bad
endif

# Picture of the final 1.2 die
.PHONY: lp-picture

lp-picture: $(LP_FINAL_DB)
	env BBM_DEF=$(LP_FINAL_DEF) BBM_PICTURE=$(LP_FINAL_DIR)/final.png BBM_RESOLUTION=3.0 $(VIEW) flow/picture.tcl
