# Release 3.0 layout

# Synthesis with clock gates on the core clock, as for 2.0
# The derivative's constraints are taken once they exist, the grade's until then.
H512_SDC := $(if $(wildcard constraints/h512_func.sdc),constraints/h512_func.sdc,constraints/g110_func.sdc)
H512_SYNTH_DIR := $(H512_DIR)/synth
H512_RAW_DIR := $(H512_SYNTH_DIR)/raw
H512_NETLIST := $(H512_SYNTH_DIR)/$(TOP).v
H512_SYNTH_RUN := mkdir -p $(H512_RAW_DIR) && \
  python3 g110/synthesis_view.py prepare $(H512_DIR)/rtl.f $(H512_SDC) $(H512_RAW_DIR) && \
  env BBM_TOP=$(TOP) BBM_OUT=$(H512_RAW_DIR) BBM_FILES=$(H512_RAW_DIR)/rtl.f BBM_SDC=$(H512_RAW_DIR)/func.sdc \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth_lp.tcl && \
  python3 g110/synthesis_view.py restore $(H512_RAW_DIR)/$(TOP).v $(H512_NETLIST)

.PHONY: h512-synth h512-scripts h512-floorplan h512-stream-place h512-place h512-picture

h512-synth: $(H512_NETLIST)

$(H512_NETLIST): $(H512_DESIGN) FORCE
	$(call stage,$(H512_SYNTH_DIR),$(H512_DESIGN) $(H512_RTL) $(H512_SDC) tools/synth_lp.tcl tools/clock_mux_synthesis.sv tools/synthesis_view.py g110/synthesis_view.py tools/tools.mk,$(H512_NETLIST),$(H512_SYNTH_RUN))

# Layout scripts of 2.0 as the derivative runs them
# The copy holds the derivative's outline, pad ring and macro plan in place of the earlier ones.
H512_SCRIPTS := $(H512_DIR)/scripts
H512_SCRIPT_SOURCES := $(G110_SCRIPT_SOURCES) $(wildcard h512/*.tcl h512/*.py)

h512-scripts: $(H512_SCRIPTS)/stamp

$(H512_SCRIPTS)/stamp: FORCE
	$(call stage,$(H512_DIR)/scripts_stamp,$(H512_SCRIPT_SOURCES),$(H512_SCRIPTS)/stamp,python3 h512/derive.py $(H512_SCRIPTS) && touch $(H512_SCRIPTS)/stamp)

# Floorplan: outline from the netlist by the rule of 1.0, pad ring, macros, keep-out and grid
H512_FLOORPLAN_DIR := $(H512_DIR)/floorplan
H512_FLOORPLAN_DB := $(H512_FLOORPLAN_DIR)/floorplan.odb
H512_DERIVED := g110/derive.py h512/derive.py h512/settings.tcl
H512_FLOORPLAN_SOURCES := $(LP_FLOW_SHARED) h512/floorplan.tcl h512/pads.tcl h512/macros.tcl $(H512_DERIVED)
H512_FLOORPLAN_RUN := env BBM_NETLIST=$(H512_NETLIST) BBM_SDC=$(H512_SDC) BBM_IN= BBM_OUT=$(H512_FLOORPLAN_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/h512/floorplan.tcl

h512-floorplan: $(H512_FLOORPLAN_DB)

$(H512_FLOORPLAN_DB): $(H512_NETLIST) $(H512_SCRIPTS)/stamp FORCE
	$(call stage,$(H512_FLOORPLAN_DIR),$(H512_NETLIST) $(H512_SDC) $(H512_FLOORPLAN_SOURCES) tools/tools.mk,$(H512_FLOORPLAN_DB) $(H512_FLOORPLAN_DIR)/floorplan.def,$(H512_FLOORPLAN_RUN))

# Stream registers fixed beside their pads, as for 2.0
H512_STREAM_DIR := $(H512_DIR)/stream_place
H512_STREAM_DB := $(H512_STREAM_DIR)/stream_place.odb

h512-stream-place: $(H512_STREAM_DB)

$(H512_STREAM_DB): $(H512_FLOORPLAN_DB) FORCE
	$(call stage,$(H512_STREAM_DIR),$(H512_FLOORPLAN_DB) g110/stream_place.tcl $(FLOW_SHARED) $(H512_DERIVED) tools/tools.mk,$(H512_STREAM_DB),env BBM_IN=$(H512_FLOORPLAN_DB) BBM_OUT=$(H512_STREAM_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/g110/stream_place.tcl)

# Trial placement at the grade's clocks, with the stream outputs left out as for 2.0
H512_PLACE_DIR := $(H512_DIR)/place
H512_PLACE_DB := $(H512_PLACE_DIR)/place.odb
H512_PLACE_DEF := $(H512_PLACE_DIR)/place.def
H512_PLACE_SDC := $(H512_PLACE_DIR)/sdc/func.sdc
H512_PLACE_RUN := mkdir -p $(H512_PLACE_DIR)/sdc && cat $(H512_SDC) g110/place_view.sdc > $(H512_PLACE_SDC) && \
  env BBM_NETLIST=$(H512_NETLIST) BBM_SDC=$(H512_PLACE_SDC) BBM_IN=$(H512_STREAM_DB) BBM_OUT=$(H512_PLACE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/flow/place.tcl

h512-place: $(H512_PLACE_DB)

$(H512_PLACE_DB): $(H512_STREAM_DB) FORCE
	$(call stage,$(H512_PLACE_DIR),$(H512_STREAM_DB) $(H512_NETLIST) $(H512_SDC) g110/place_view.sdc flow/place.tcl $(FLOW_SHARED) $(H512_DERIVED) tools/tools.mk,$(H512_PLACE_DB) $(H512_PLACE_DEF),$(H512_PLACE_RUN))

# Picture of the placed die, as for 1.0
h512-picture: $(H512_PLACE_DB)
	env BBM_DEF=$(H512_PLACE_DEF) BBM_PICTURE=$(H512_PLACE_DIR)/place.png BBM_RESOLUTION=2.0 $(VIEW) flow/picture.tcl

# Floorplan checks of the floorplan and the placement on the derivative's outline
# A copy of the floorplan with a digitizer pad one pitch off and two sum macros too close must fail
# on exactly those findings.
H512_CHECK_DIR := $(H512_DIR)/check
H512_CHECK := python3 $(H512_SCRIPTS)/flow/check_floorplan.py --flow $(H512_SCRIPTS)/flow \
  --limits signoff/bbm_chip_h512.limits.toml

.PHONY: h512-check-floorplan h512-check-floorplan-bad

h512-check-floorplan: $(H512_PLACE_DB)
	$(H512_CHECK) $(H512_FLOORPLAN_DIR)/floorplan.def
	$(H512_CHECK) $(H512_PLACE_DEF)

h512-check-floorplan-bad: $(H512_FLOORPLAN_DB)
	@mkdir -p $(H512_CHECK_DIR)
	python3 h512/bad_floorplan.py $(H512_FLOORPLAN_DIR)/floorplan.def \
	  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(H512_CHECK_DIR)
	@if $(H512_CHECK) $(H512_CHECK_DIR)/bad_floorplan.def > $(H512_CHECK_DIR)/bad_floorplan.log; then \
	  echo "h512-check-floorplan-bad: $(H512_CHECK_DIR)/bad_floorplan.def passed, see $(H512_CHECK_DIR)/bad_floorplan.log"; exit 1; \
	elif ! diff <(sort $(H512_CHECK_DIR)/expected.txt) \
	    <(grep ': FAIL' $(H512_CHECK_DIR)/bad_floorplan.log | grep -v ' problems in ' | sort) > $(H512_CHECK_DIR)/diff.txt; then \
	  echo "h512-check-floorplan-bad: the bad floorplan did not fail as expected, see $(H512_CHECK_DIR)/diff.txt"; exit 1; \
	else \
	  echo "h512-check-floorplan-bad: bad_floorplan.def fails as it must:"; grep ': FAIL' $(H512_CHECK_DIR)/bad_floorplan.log; \
	fi

# Trial fill of the first placement, for the density of every 800 um window
# The unfilled stream must fail the window limits, or the report cannot tell a thin window.
H512_TRIAL_FILL_DIR := $(H512_DIR)/trial_fill
H512_TRIAL_FILL_RUN := env BBM_DEF=$(H512_PLACE_DEF) BBM_SCRIPTS=$(H512_SCRIPTS) BBM_OUT=$(H512_TRIAL_FILL_DIR) \
  BBM_THREADS=$(THREADS) $(GDS_PYTHON) h512/trial_fill.py

.PHONY: h512-trial-fill h512-trial-fill-bad

h512-trial-fill: $(H512_PLACE_DB)
	$(call stage,$(H512_TRIAL_FILL_DIR),$(H512_PLACE_DEF) h512/trial_fill.py flow/gds.py flow/fill.py flow/density.py $(H512_DERIVED) $(SEAL_FILL_KIT),$(H512_TRIAL_FILL_DIR)/windows.txt,$(H512_TRIAL_FILL_RUN))

h512-trial-fill-bad: h512-trial-fill
	@if $(GDS_PYTHON) h512/trial_fill.py --windows $(H512_TRIAL_FILL_DIR)/merged.gds $(H512_PLACE_DEF) \
	    $(H512_TRIAL_FILL_DIR)/unfilled > $(H512_TRIAL_FILL_DIR)/unfilled.log 2>&1; then \
	  echo "h512-trial-fill-bad: the unfilled stream passed, see $(H512_TRIAL_FILL_DIR)/unfilled.log"; exit 1; \
	else \
	  echo "h512-trial-fill-bad: the unfilled stream fails as it must:"; grep 'FAIL' $(H512_TRIAL_FILL_DIR)/unfilled.log | tail -3; \
	fi

# Failing paths at slow by unit, and the paths that the halves and the two sum columns add
H512_PATHS_DIR := $(H512_DIR)/paths
H512_PATHS_RUN := env BBM_IN=$(H512_PLACE_DB) BBM_SDC=$(H512_PLACE_SDC) BBM_PROPAGATED=sout BBM_MARGIN=0.0 \
  BBM_OUT=$(H512_PATHS_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/g110/unit_paths.tcl && \
  env BBM_IN=$(H512_PLACE_DB) BBM_SDC=$(H512_PLACE_SDC) BBM_PROPAGATED=sout \
  BBM_OUT=$(H512_PATHS_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/h512/memory_paths.tcl

.PHONY: h512-paths

h512-paths: $(H512_PLACE_DB)
	$(call stage,$(H512_PATHS_DIR),$(H512_PLACE_DB) $(H512_PLACE_SDC) g110/unit_paths.tcl h512/memory_paths.tcl $(FLOW_SHARED) $(H512_DERIVED) tools/tools.mk,$(H512_PATHS_DIR)/unit_paths.txt $(H512_PATHS_DIR)/memory_paths.txt,$(H512_PATHS_RUN))

.PHONY: h512-trial

h512-trial: h512-place h512-picture h512-check-floorplan h512-paths

# Equivalence of the derivative's netlists with its RTL, as for 2.0
H512_EQUIV_DIR := $(H512_DIR)/equiv
H512_RAW_RTL = $(shell cat $(H512_RAW_DIR)/rtl.f)
H512_EQUIV_ENV = env TOP=$(TOP) RTL="$(H512_RAW_RTL)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(CURDIR)/tools/equiv_gated.sh
H512_EQUIV_INPUTS = $(H512_DESIGN) $(H512_RTL) tools/clock_mux_synthesis.sv tools/synthesis_view.py g110/synthesis_view.py \
  tools/equiv.sh tools/equiv_gated.sh $(wildcard tools/pads/*.v) tools/tools.mk
H512_PLACED_NETLIST := $(H512_EQUIV_DIR)/place/placed.v
H512_WRITE_PLACED := mkdir -p $(H512_EQUIV_DIR)/place && echo "read_db $(H512_PLACE_DB)" > $(H512_EQUIV_DIR)/place/write.tcl && \
  echo "write_verilog $(H512_PLACED_NETLIST)" >> $(H512_EQUIV_DIR)/place/write.tcl && \
  $(PNR) -exit $(H512_EQUIV_DIR)/place/write.tcl
# $(1) netlist, $(2) work folder
h512_equiv_run = mkdir -p $(2)/view && python3 g110/synthesis_view.py view $(1) $(2)/view/net.v && \
  python3 g110/synthesis_view.py restore $(2)/view/net.v $(2)/view/back.v && \
  cmp <(tr -d ' \t\n' < $(2)/view/back.v) <(tr -d ' \t\n' < $(1)) && \
  $(H512_EQUIV_ENV) tools/equiv.sh $(2)/view/net.v $(2)/proof $(H512_RAW_DIR)/hints && cp $(2)/proof/result.txt $(2)/result.txt

.PHONY: h512-equiv h512-equiv-synth h512-equiv-place

h512-equiv: h512-equiv-synth h512-equiv-place

h512-equiv-synth: $(H512_NETLIST)
	$(call stage,$(H512_EQUIV_DIR)/synth,$(H512_EQUIV_INPUTS) $(H512_NETLIST),$(H512_EQUIV_DIR)/synth/result.txt,$(call h512_equiv_run,$(H512_NETLIST),$(H512_EQUIV_DIR)/synth))

h512-equiv-place: $(H512_PLACE_DB)
	$(call stage,$(H512_EQUIV_DIR)/place,$(H512_EQUIV_INPUTS) $(H512_PLACE_DB),$(H512_EQUIV_DIR)/place/result.txt,$(H512_WRITE_PLACED) && $(call h512_equiv_run,$(H512_PLACED_NETLIST),$(H512_EQUIV_DIR)/place))

# Constraint checks of the placed derivative before routing
.PHONY: h512-early

h512-early: $(H512_PLACE_DB)
	@test -f $(H512_CONFIG) || { echo "h512-early: $(H512_CONFIG) does not exist yet"; exit 1; }
	signoff run $(H512_CONFIG) -j $(THREADS) --early $(H512_PLACE_DEF) --out $(BUILD)/early/h512_place
