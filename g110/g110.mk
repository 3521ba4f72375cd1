# Release 2.0: the 110 MHz grade
# The function of release 1.3 closed at the clocks of a 110 MHz ring. The grade's patches go over
# the release 1.3 sources (the ECO 1, power and ECO 2 patches) in a copy of their own, as lp/ goes
# over 1.1, and the grade is laid out on the 1.3 floorplan. Releases 1.0 to 1.3 keep their sources,
# scripts and configurations.

G110_DIR := $(BUILD)/g110

# Sources of the grade
# The ECO 1, power and ECO 2 patches over the 1.1 sources make the release 1.3 copy, and the grade's
# patches go over it. G110_PATCHES lists them in order.
G110_SRC := $(G110_DIR)/src
G110_PATCHES := g110/rtl.patch g110/resets.patch g110/reset_order.patch g110/bench.patch
G110_DESIGN := $(G110_DIR)/design.json
G110_RTL = $(shell cat $(G110_DIR)/rtl.f)
G110_CONFIG := signoff/bbm_chip_g110.toml

.PHONY: g110-src

G110_SRC_RUN := rm -rf $(G110_SRC) && mkdir -p $(G110_SRC) && \
  cp --parents $(ECO1_COPIED) $(G110_SRC) && \
  for patch in $(LP_PATCHES) $(ECO2_PATCHES) $(G110_PATCHES); do \
    echo "g110: applying $$patch"; \
    patch -d $(G110_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
  done && \
  python3 eco/design_json.py $(G110_SRC) $(G110_DESIGN)

g110-src: $(G110_DESIGN)

$(G110_DESIGN): FORCE
	$(call stage,$(G110_DIR)/src_stamp,$(ECO1_COPIED) $(LP_PATCHES) $(ECO2_PATCHES) $(G110_PATCHES) eco/design_json.py g110/g110.mk,$(G110_DESIGN),$(G110_SRC_RUN))

# Trial placement of the release 1.3 RTL at the grade's clocks
# The ECO 2 copy of the sources is synthesized with release 1.3's constraints at the grade's clocks
# and placed on the 1.3 floorplan, and its failing paths at slow are listed by unit.
G110_TRIAL_DIR := $(G110_DIR)/trial
G110_TRIAL_SDC := $(G110_TRIAL_DIR)/sdc/func.sdc
G110_TRIAL_SYNTH_DIR := $(G110_TRIAL_DIR)/synth
G110_TRIAL_RAW_DIR := $(G110_TRIAL_SYNTH_DIR)/raw
G110_TRIAL_NETLIST := $(G110_TRIAL_SYNTH_DIR)/$(TOP).v
G110_TRIAL_FLOORPLAN_DB := $(G110_TRIAL_DIR)/floorplan/floorplan.odb
G110_TRIAL_PLACE_DB := $(G110_TRIAL_DIR)/place/place.odb
G110_TRIAL_CTS_DB := $(G110_TRIAL_DIR)/cts/cts.odb

.PHONY: g110-trial-sdc g110-trial-synth g110-trial-place g110-trial-paths g110-trial-cts g110-trial-clock g110-trial

g110-trial-sdc: $(G110_TRIAL_SDC)

$(G110_TRIAL_SDC): FORCE
	$(call stage,$(G110_TRIAL_DIR)/sdc,$(FUNC_SDC) g110/trial_sdc.py,$(G110_TRIAL_SDC),python3 g110/trial_sdc.py $(FUNC_SDC) $(G110_TRIAL_SDC))

G110_TRIAL_MUXES := BBM_CLOCK_MUXES="u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux"
G110_TRIAL_SYNTH_RUN := mkdir -p $(G110_TRIAL_RAW_DIR) && \
  env $(G110_TRIAL_MUXES) python3 g110/synthesis_view.py prepare $(ECO2_DIR)/rtl.f $(G110_TRIAL_SDC) $(G110_TRIAL_RAW_DIR) && \
  env BBM_TOP=$(TOP) BBM_OUT=$(G110_TRIAL_RAW_DIR) BBM_FILES=$(G110_TRIAL_RAW_DIR)/rtl.f BBM_SDC=$(G110_TRIAL_RAW_DIR)/func.sdc \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth_lp.tcl && \
  env $(G110_TRIAL_MUXES) python3 g110/synthesis_view.py restore $(G110_TRIAL_RAW_DIR)/$(TOP).v $(G110_TRIAL_NETLIST)

g110-trial-synth: $(G110_TRIAL_NETLIST)

$(G110_TRIAL_NETLIST): $(ECO2_DESIGN) $(G110_TRIAL_SDC) FORCE
	$(call stage,$(G110_TRIAL_SYNTH_DIR),$(ECO2_DESIGN) $(shell cat $(ECO2_DIR)/rtl.f 2>/dev/null) $(G110_TRIAL_SDC) tools/synth_lp.tcl tools/clock_mux_synthesis.sv tools/synthesis_view.py g110/synthesis_view.py tools/tools.mk,$(G110_TRIAL_NETLIST),$(G110_TRIAL_SYNTH_RUN))

$(G110_TRIAL_FLOORPLAN_DB): $(G110_TRIAL_NETLIST) FORCE
	$(call stage,$(G110_TRIAL_DIR)/floorplan,$(G110_TRIAL_NETLIST) $(G110_TRIAL_SDC) lp/floorplan.tcl $(LP_FLOW_SHARED) tools/tools.mk,$(G110_TRIAL_FLOORPLAN_DB),env BBM_NETLIST=$(G110_TRIAL_NETLIST) BBM_SDC=$(G110_TRIAL_SDC) BBM_IN= BBM_OUT=$(G110_TRIAL_DIR)/floorplan BBM_THREADS=$(THREADS) $(PNR) -exit lp/floorplan.tcl)

g110-trial-place: $(G110_TRIAL_PLACE_DB)

$(G110_TRIAL_PLACE_DB): $(G110_TRIAL_FLOORPLAN_DB) FORCE
	$(call stage,$(G110_TRIAL_DIR)/place,$(G110_TRIAL_FLOORPLAN_DB) $(G110_TRIAL_NETLIST) $(G110_TRIAL_SDC) flow/place.tcl $(FLOW_SHARED) tools/tools.mk,$(G110_TRIAL_PLACE_DB),env BBM_NETLIST=$(G110_TRIAL_NETLIST) BBM_SDC=$(G110_TRIAL_SDC) BBM_IN=$(G110_TRIAL_FLOORPLAN_DB) BBM_OUT=$(G110_TRIAL_DIR)/place BBM_THREADS=$(THREADS) $(PNR) -exit flow/place.tcl)

# Failing paths by unit
g110-trial-paths: $(G110_TRIAL_PLACE_DB)
	$(call stage,$(G110_TRIAL_DIR)/paths,$(G110_TRIAL_PLACE_DB) $(G110_TRIAL_SDC) g110/unit_paths.tcl $(FLOW_SHARED) tools/tools.mk,$(G110_TRIAL_DIR)/paths/unit_paths.txt,env BBM_IN=$(G110_TRIAL_PLACE_DB) BBM_SDC=$(G110_TRIAL_SDC) BBM_PROPAGATED="str_launch sout" BBM_MARGIN=0.687 BBM_OUT=$(G110_TRIAL_DIR)/paths BBM_THREADS=$(THREADS) $(PNR) -exit g110/unit_paths.tcl)

# Clock tree of the trial, for the stream table at every corner
g110-trial-cts: $(G110_TRIAL_CTS_DB)

$(G110_TRIAL_CTS_DB): $(G110_TRIAL_PLACE_DB) FORCE
	$(call stage,$(G110_TRIAL_DIR)/cts,$(G110_TRIAL_PLACE_DB) $(G110_TRIAL_SDC) $(SHIFT_SDC) lp/cts.tcl $(LP_BACKEND_SHARED),$(G110_TRIAL_CTS_DB),env BBM_IN=$(G110_TRIAL_PLACE_DB) BBM_SDC=$(G110_TRIAL_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_TRIAL_DIR)/cts BBM_THREADS=$(THREADS) $(PNR) -exit lp/cts.tcl)

G110_TRIAL_CLOCK_RUN := for corner in $(CLOCK_CORNERS); do \
  env BBM_IN=$(G110_TRIAL_CTS_DB) BBM_SDC=$(G110_TRIAL_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_TRIAL_DIR)/clock BBM_CORNER=$$corner \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/clock_report.tcl || exit 1; done

g110-trial-clock: $(G110_TRIAL_CTS_DB)
	$(call stage,$(G110_TRIAL_DIR)/clock,$(G110_TRIAL_CTS_DB) $(G110_TRIAL_SDC) $(SHIFT_SDC) flow/clock_report.tcl $(BACKEND_SHARED),$(G110_TRIAL_DIR)/clock/clock_slow.txt,$(G110_TRIAL_CLOCK_RUN))

# The same after the tree, with every clock propagated
.PHONY: g110-trial-cts-paths

g110-trial-cts-paths: $(G110_TRIAL_CTS_DB)
	$(call stage,$(G110_TRIAL_DIR)/cts_paths,$(G110_TRIAL_CTS_DB) $(G110_TRIAL_SDC) g110/unit_paths.tcl $(FLOW_SHARED) tools/tools.mk,$(G110_TRIAL_DIR)/cts_paths/unit_paths.txt,env BBM_IN=$(G110_TRIAL_CTS_DB) BBM_SDC=$(G110_TRIAL_SDC) BBM_PROPAGATED=all BBM_MARGIN=0.687 BBM_OUT=$(G110_TRIAL_DIR)/cts_paths BBM_THREADS=$(THREADS) $(PNR) -exit g110/unit_paths.tcl)

g110-trial: g110-trial-paths g110-trial-clock g110-trial-cts-paths

# Synthesis with clock gates on the core clock, as for 1.2
G110_SDC := constraints/g110_func.sdc
G110_SYNTH_DIR := $(G110_DIR)/synth
G110_RAW_DIR := $(G110_SYNTH_DIR)/raw
G110_NETLIST := $(G110_SYNTH_DIR)/$(TOP).v
G110_SYNTH_RUN := mkdir -p $(G110_RAW_DIR) && \
  python3 g110/synthesis_view.py prepare $(G110_DIR)/rtl.f $(G110_SDC) $(G110_RAW_DIR) && \
  env BBM_TOP=$(TOP) BBM_OUT=$(G110_RAW_DIR) BBM_FILES=$(G110_RAW_DIR)/rtl.f BBM_SDC=$(G110_RAW_DIR)/func.sdc \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth_lp.tcl && \
  python3 g110/synthesis_view.py restore $(G110_RAW_DIR)/$(TOP).v $(G110_NETLIST)

.PHONY: g110-synth g110-floorplan g110-place

g110-synth: $(G110_NETLIST)

$(G110_NETLIST): $(G110_DESIGN) FORCE
	$(call stage,$(G110_SYNTH_DIR),$(G110_DESIGN) $(G110_RTL) $(G110_SDC) tools/synth_lp.tcl tools/clock_mux_synthesis.sv tools/synthesis_view.py g110/synthesis_view.py tools/tools.mk,$(G110_NETLIST),$(G110_SYNTH_RUN))

# Floorplan of 1.3: outline, pad ring, macro places and grid
G110_FLOORPLAN_DIR := $(G110_DIR)/floorplan
G110_FLOORPLAN_DB := $(G110_FLOORPLAN_DIR)/floorplan.odb

g110-floorplan: $(G110_FLOORPLAN_DB)

$(G110_FLOORPLAN_DB): $(G110_NETLIST) FORCE
	$(call stage,$(G110_FLOORPLAN_DIR),$(G110_NETLIST) $(G110_SDC) lp/floorplan.tcl $(LP_FLOW_SHARED) tools/tools.mk,$(G110_FLOORPLAN_DB) $(G110_FLOORPLAN_DIR)/floorplan.def,env BBM_NETLIST=$(G110_NETLIST) BBM_SDC=$(G110_SDC) BBM_IN= BBM_OUT=$(G110_FLOORPLAN_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit lp/floorplan.tcl)

# Layout scripts of 1.2 and 1.3 as the grade runs them
G110_SCRIPTS := $(G110_DIR)/scripts
G110_SCRIPT_SOURCES := $(wildcard flow/* lp/* sp/* constraints/* g110/*)

.PHONY: g110-scripts

g110-scripts: $(G110_SCRIPTS)/stamp

$(G110_SCRIPTS)/stamp: FORCE
	$(call stage,$(G110_DIR)/scripts_stamp,$(G110_SCRIPT_SOURCES),$(G110_SCRIPTS)/stamp,python3 g110/derive.py $(G110_SCRIPTS) && touch $(G110_SCRIPTS)/stamp)

# Stream registers fixed beside their pads
G110_STREAM_DIR := $(G110_DIR)/stream_place
G110_STREAM_DB := $(G110_STREAM_DIR)/stream_place.odb

$(G110_STREAM_DB): $(G110_FLOORPLAN_DB) $(G110_SCRIPTS)/stamp FORCE
	$(call stage,$(G110_STREAM_DIR),$(G110_FLOORPLAN_DB) g110/stream_place.tcl $(FLOW_SHARED) tools/tools.mk,$(G110_STREAM_DB),env BBM_IN=$(G110_FLOORPLAN_DB) BBM_OUT=$(G110_STREAM_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/stream_place.tcl)

# Placement
# Placement reads the constraints with the stream outputs left out (g110/place_view.sdc).
G110_PLACE_DIR := $(G110_DIR)/place
G110_PLACE_DB := $(G110_PLACE_DIR)/place.odb
G110_PLACE_SDC := $(G110_PLACE_DIR)/sdc/func.sdc
G110_PLACE_RUN := mkdir -p $(G110_PLACE_DIR)/sdc && cat $(G110_SDC) g110/place_view.sdc > $(G110_PLACE_SDC) && \
  env BBM_NETLIST=$(G110_NETLIST) BBM_SDC=$(G110_PLACE_SDC) BBM_IN=$(G110_STREAM_DB) BBM_OUT=$(G110_PLACE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/flow/place.tcl

.PHONY: g110-place

g110-place: $(G110_PLACE_DB)

$(G110_PLACE_DB): $(G110_STREAM_DB) FORCE
	$(call stage,$(G110_PLACE_DIR),$(G110_STREAM_DB) $(G110_NETLIST) $(G110_SDC) g110/place_view.sdc flow/place.tcl $(FLOW_SHARED) g110/derive.py tools/tools.mk,$(G110_PLACE_DB) $(G110_PLACE_DIR)/place.def,$(G110_PLACE_RUN))

# Forwarded clock moved to the middle of the stream window
G110_CENTER_DIR := $(G110_DIR)/center
G110_CENTER_DB := $(G110_CENTER_DIR)/center.odb

.PHONY: g110-center

g110-center: $(G110_CENTER_DB)

$(G110_CENTER_DB): $(G110_PLACE_DB) FORCE
	$(call stage,$(G110_CENTER_DIR),$(G110_PLACE_DB) g110/stream_center.tcl $(FLOW_SHARED) g110/derive.py tools/tools.mk,$(G110_CENTER_DB) $(G110_CENTER_DIR)/center.def,env BBM_IN=$(G110_PLACE_DB) BBM_OUT=$(G110_CENTER_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/stream_center.tcl)

# Spare islands, with the spare flip-flops on their branches before the tree
G110_SPARES_DIR := $(G110_DIR)/spares
G110_SPARES_DB := $(G110_SPARES_DIR)/spares.odb

.PHONY: g110-spares g110-cts g110-route g110-recover g110-final g110-extract g110-gds g110

g110-spares: $(G110_SPARES_DB)

$(G110_SPARES_DB): $(G110_CENTER_DB) FORCE
	$(call stage,$(G110_SPARES_DIR),$(G110_CENTER_DB) g110/spares.tcl sp/spares.tcl sp/settings.tcl $(SP_SHARED) g110/derive.py tools/tools.mk,$(G110_SPARES_DB) $(G110_SPARES_DIR)/spares.def $(G110_SPARES_DIR)/cells.tsv $(G110_SPARES_DIR)/islands.tsv,env BBM_IN=$(G110_CENTER_DB) BBM_OUT=$(G110_SPARES_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/spares.tcl)

# Stream pad wires apart from the registers' other loads
G110_SPLIT_DIR := $(G110_DIR)/stream_split
G110_SPLIT_DB := $(G110_SPLIT_DIR)/stream_split.odb

.PHONY: g110-stream-split

g110-stream-split: $(G110_SPLIT_DB)

$(G110_SPLIT_DB): $(G110_SPARES_DB) FORCE
	$(call stage,$(G110_SPLIT_DIR),$(G110_SPARES_DB) g110/stream_split.tcl $(FLOW_SHARED) g110/derive.py tools/tools.mk,$(G110_SPLIT_DB) $(G110_SPLIT_DIR)/stream_split.def,env BBM_IN=$(G110_SPARES_DB) BBM_OUT=$(G110_SPLIT_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/stream_split.tcl)

# Leaf gates, clock trees and timing repair, as for 1.2
G110_CTS_IN ?= $(G110_SPLIT_DB)
G110_CTS_DIR := $(G110_DIR)/cts
G110_CTS_DB := $(G110_CTS_DIR)/cts.odb
G110_BACKEND_SHARED := $(LP_BACKEND_SHARED) g110/derive.py g110/stream_clock.tcl

g110-cts: $(G110_CTS_DB)

$(G110_CTS_DB): $(G110_CTS_IN) FORCE
	$(call stage,$(G110_CTS_DIR),$(G110_CTS_IN) $(G110_SDC) $(SHIFT_SDC) lp/cts.tcl $(G110_BACKEND_SHARED),$(G110_CTS_DB) $(G110_CTS_DIR)/cts.def,env BBM_IN=$(G110_CTS_IN) BBM_SDC=$(G110_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_CTS_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/lp/cts.tcl)

# Scan enable nets over the fanout of the tree, and the test clock selects on the test_mode net, as
# for the base of 1.3
G110_POST_CTS_DIR := $(G110_DIR)/post_cts
G110_POST_CTS_DB := $(G110_POST_CTS_DIR)/post_cts.odb

.PHONY: g110-post-cts

g110-post-cts: $(G110_POST_CTS_DB)

$(G110_POST_CTS_DB): $(G110_CTS_DB) FORCE
	$(call stage,$(G110_POST_CTS_DIR),$(G110_CTS_DB) $(G110_SDC) sp/post_cts.tcl $(SP_SHARED) $(G110_BACKEND_SHARED),$(G110_POST_CTS_DB) $(G110_POST_CTS_DIR)/post_cts.def,env BBM_IN=$(G110_CTS_DB) BBM_SDC=$(G110_SDC) BBM_OUT=$(G110_POST_CTS_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/sp/post_cts.tcl)

# Leaf buffers with far sinks sized up
G110_LEAF_DIR := $(G110_DIR)/leaf
G110_LEAF_DB := $(G110_LEAF_DIR)/leaf.odb

.PHONY: g110-leaf

g110-leaf: $(G110_LEAF_DB)

$(G110_LEAF_DB): $(G110_POST_CTS_DB) FORCE
	$(call stage,$(G110_LEAF_DIR),$(G110_POST_CTS_DB) g110/leaf_reach.tcl $(G110_BACKEND_SHARED),$(G110_LEAF_DB) $(G110_LEAF_DIR)/leaf.def,env BBM_IN=$(G110_POST_CTS_DB) BBM_OUT=$(G110_LEAF_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/leaf_reach.tcl)

# Far registers of a leaf group on a gate of their own (g110/leaf_far.tcl)
G110_LEAF_FAR_DIR := $(G110_DIR)/leaf_far
G110_LEAF_FAR_DB := $(G110_LEAF_FAR_DIR)/leaf_far.odb

.PHONY: g110-leaf-far

g110-leaf-far: $(G110_LEAF_FAR_DB)

$(G110_LEAF_FAR_DB): $(G110_LEAF_DB) FORCE
	$(call stage,$(G110_LEAF_FAR_DIR),$(G110_LEAF_DB) g110/leaf_far.tcl $(G110_BACKEND_SHARED),$(G110_LEAF_FAR_DB) $(G110_LEAF_FAR_DIR)/leaf_far.def,env BBM_IN=$(G110_LEAF_DB) BBM_OUT=$(G110_LEAF_FAR_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/leaf_far.tcl)

# Routing, as for 1.0
G110_ROUTE_DIR := $(G110_DIR)/route
G110_ROUTE_DB := $(G110_ROUTE_DIR)/route.odb

g110-route: $(G110_ROUTE_DB)

$(G110_ROUTE_DB): $(G110_LEAF_FAR_DB) FORCE
	$(call stage,$(G110_ROUTE_DIR),$(G110_LEAF_FAR_DB) $(G110_SDC) $(SHIFT_SDC) flow/route.tcl $(G110_BACKEND_SHARED),$(G110_ROUTE_DB) $(G110_ROUTE_DIR)/route.def,env BBM_IN=$(G110_LEAF_FAR_DB) BBM_SDC=$(G110_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_ROUTE_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/flow/route.tcl)

# Power recovery, as for 1.2
G110_RECOVER_DIR := $(G110_DIR)/recover
G110_RECOVER_DB := $(G110_RECOVER_DIR)/recover.odb

g110-recover: $(G110_RECOVER_DB)

$(G110_RECOVER_DB): $(G110_ROUTE_DB) FORCE
	$(call stage,$(G110_RECOVER_DIR),$(G110_ROUTE_DB) $(G110_SDC) $(SHIFT_SDC) lp/recover.tcl $(G110_BACKEND_SHARED),$(G110_RECOVER_DB) $(G110_RECOVER_DIR)/recover.def,env BBM_IN=$(G110_ROUTE_DB) BBM_SDC=$(G110_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_RECOVER_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/lp/recover.tcl)

# Antennas left on the routed chip
# The recovery stage leaves antenna violations on nets kept from repair, such as the tie nets of
# spare flip-flops; this stage bridges them on their routes and fails on any violation left.
G110_ANTENNA_DIR := $(G110_DIR)/antennas
G110_ANTENNA_DB := $(G110_ANTENNA_DIR)/antennas.odb

.PHONY: g110-antennas

g110-antennas: $(G110_ANTENNA_DB)

$(G110_ANTENNA_DB): $(G110_RECOVER_DB) FORCE
	$(call stage,$(G110_ANTENNA_DIR),$(G110_RECOVER_DB) g110/antennas.tcl $(G110_BACKEND_SHARED),$(G110_ANTENNA_DB) $(G110_ANTENNA_DIR)/antennas.def,env BBM_IN=$(G110_RECOVER_DB) BBM_OUT=$(G110_ANTENNA_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/g110/antennas.tcl)

# Fill cells, checks and the views that sign-off reads, as for 1.0
G110_FINAL_IN ?= $(G110_ANTENNA_DB)
G110_FINAL_DIR := $(G110_DIR)/final
G110_FINAL_DB := $(G110_FINAL_DIR)/final.odb
G110_FINAL_DEF := $(G110_FINAL_DIR)/$(TOP).def
G110_FINAL_NETLIST := $(G110_FINAL_DIR)/$(TOP).v

g110-final: $(G110_FINAL_DB)

$(G110_FINAL_DB): $(G110_FINAL_IN) FORCE
	$(call stage,$(G110_FINAL_DIR),$(G110_FINAL_IN) $(G110_SDC) $(SHIFT_SDC) flow/final.tcl $(G110_BACKEND_SHARED),$(G110_FINAL_DB) $(G110_FINAL_DEF) $(G110_FINAL_NETLIST),env BBM_IN=$(G110_FINAL_IN) BBM_SDC=$(G110_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_FINAL_DIR) BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/flow/final.tcl)

# Parasitics of every corner
G110_EXTRACT_DIR := $(G110_DIR)/extract

g110-extract: $(G110_EXTRACT_DIR)/typ.spef

$(G110_EXTRACT_DIR)/typ.spef: $(G110_FINAL_DB) FORCE
	$(call stage,$(G110_EXTRACT_DIR),$(G110_FINAL_DEF) $(G110_FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk,$(addprefix $(G110_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),env BBM_DEF=$(G110_FINAL_DEF) BBM_VIEWS=$(G110_FINAL_DIR)/views.txt BBM_OUT=$(G110_EXTRACT_DIR) $(EXTRACT) flow/extract.tcl)

# Stream, seal ring and fill, as for 1.0, with the Metal4 gap of g110/derive.py
G110_GDS_DIR := $(G110_DIR)/gds
G110_MERGED_GDS := $(G110_GDS_DIR)/$(TOP).gds
G110_GDS := $(G110_FINAL_DIR)/$(TOP).gds
G110_SEAL_FILL_DIR := $(G110_DIR)/fill

$(G110_MERGED_GDS): $(G110_FINAL_DB) FORCE
	$(call stage,$(G110_GDS_DIR),$(G110_FINAL_DEF) $(G110_FINAL_DIR)/views.txt flow/gds.py,$(G110_MERGED_GDS),env BBM_DEF=$(G110_FINAL_DEF) BBM_GDS=$(G110_MERGED_GDS) $(GDS_PYTHON) flow/gds.py)

g110-gds: $(G110_GDS)

$(G110_GDS): $(G110_MERGED_GDS) FORCE
	$(call stage,$(G110_SEAL_FILL_DIR),$(G110_MERGED_GDS) $(G110_FINAL_DEF) flow/fill.py flow/density.py g110/derive.py $(SEAL_FILL_KIT),$(G110_GDS) $(G110_SEAL_FILL_DIR)/density.txt,env BBM_IN=$(G110_MERGED_GDS) BBM_DEF=$(G110_FINAL_DEF) BBM_GDS=$(G110_GDS) BBM_OUT=$(G110_SEAL_FILL_DIR) BBM_THREADS=$(THREADS) $(GDS_PYTHON) $(G110_SCRIPTS)/flow/fill.py)

g110: $(G110_GDS) $(G110_EXTRACT_DIR)/typ.spef

# Model tests of the copy
.PHONY: g110-model

g110-model: g110-src python-packages
	python3 -m pytest -q $(G110_SRC)/tests/test_model.py

# Equivalence of the grade's netlists with its RTL, as for 1.2
# The proofs read the test clock selects as synthesis saw them.
G110_EQUIV_DIR := $(G110_DIR)/equiv
G110_RAW_RTL = $(shell cat $(G110_RAW_DIR)/rtl.f)
G110_EQUIV_ENV = env TOP=$(TOP) RTL="$(G110_RAW_RTL)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(CURDIR)/tools/equiv_gated.sh
G110_EQUIV_INPUTS = $(G110_DESIGN) $(G110_RTL) tools/clock_mux_synthesis.sv tools/synthesis_view.py g110/synthesis_view.py \
  tools/equiv.sh tools/equiv_gated.sh $(wildcard tools/pads/*.v) tools/tools.mk
G110_PLACED_NETLIST := $(G110_EQUIV_DIR)/place/placed.v
G110_WRITE_PLACED := mkdir -p $(G110_EQUIV_DIR)/place && echo "read_db $(G110_PLACE_DB)" > $(G110_EQUIV_DIR)/place/write.tcl && \
  echo "write_verilog $(G110_PLACED_NETLIST)" >> $(G110_EQUIV_DIR)/place/write.tcl && \
  $(PNR) -exit $(G110_EQUIV_DIR)/place/write.tcl
# $(1) netlist, $(2) work folder
g110_equiv_run = mkdir -p $(2)/view && python3 g110/synthesis_view.py view $(1) $(2)/view/net.v && \
  python3 g110/synthesis_view.py restore $(2)/view/net.v $(2)/view/back.v && \
  cmp <(tr -d ' \t\n' < $(2)/view/back.v) <(tr -d ' \t\n' < $(1)) && \
  $(G110_EQUIV_ENV) tools/equiv.sh $(2)/view/net.v $(2)/proof $(G110_RAW_DIR)/hints && cp $(2)/proof/result.txt $(2)/result.txt

.PHONY: g110-equiv g110-equiv-synth g110-equiv-place g110-equiv-final g110-equiv-bad

g110-equiv: g110-equiv-synth g110-equiv-place g110-equiv-final

g110-equiv-synth: $(G110_NETLIST)
	$(call stage,$(G110_EQUIV_DIR)/synth,$(G110_EQUIV_INPUTS) $(G110_NETLIST),$(G110_EQUIV_DIR)/synth/result.txt,$(call g110_equiv_run,$(G110_NETLIST),$(G110_EQUIV_DIR)/synth))

g110-equiv-place: $(G110_PLACE_DB)
	$(call stage,$(G110_EQUIV_DIR)/place,$(G110_EQUIV_INPUTS) $(G110_PLACE_DB),$(G110_EQUIV_DIR)/place/result.txt,$(G110_WRITE_PLACED) && $(call g110_equiv_run,$(G110_PLACED_NETLIST),$(G110_EQUIV_DIR)/place))

g110-equiv-final: $(G110_FINAL_DB)
	$(call stage,$(G110_EQUIV_DIR)/final,$(G110_EQUIV_INPUTS) $(G110_FINAL_NETLIST),$(G110_EQUIV_DIR)/final/result.txt,$(call g110_equiv_run,$(G110_FINAL_NETLIST),$(G110_EQUIV_DIR)/final))

# The final netlist against the release 1.3 RTL, whose stream registers run on the launch clock,
# must fail, or the proof shows nothing of the sources it reads
g110-equiv-bad: g110-equiv-final $(ECO2_DESIGN)
	@mkdir -p $(G110_EQUIV_DIR)/against_1.3
	sed 's|.*/clock_mux.sv$$|tools/clock_mux_synthesis.sv|' $(ECO2_DIR)/rtl.f > $(G110_EQUIV_DIR)/against_1.3/rtl.f
	@if env TOP=$(TOP) RTL="$$(cat $(G110_EQUIV_DIR)/against_1.3/rtl.f)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) \
	    EQUIV=$(CURDIR)/tools/equiv_gated.sh tools/equiv.sh $(G110_EQUIV_DIR)/final/view/net.v $(G110_EQUIV_DIR)/against_1.3/proof \
	    $(G110_RAW_DIR)/hints > $(G110_EQUIV_DIR)/against_1.3.log 2>&1; then \
	  echo "g110-equiv-bad: the grade's netlist passed against the release 1.3 RTL, see $(G110_EQUIV_DIR)/against_1.3.log"; exit 1; \
	else \
	  echo "g110-equiv-bad: the grade's netlist fails against the release 1.3 RTL as it must:"; \
	  tail -3 $(G110_EQUIV_DIR)/against_1.3.log; \
	fi

# Constraint checks of the placed grade before routing
.PHONY: g110-early

g110-early: $(G110_PLACE_DB)
	signoff run $(G110_CONFIG) -j $(THREADS) --early $(G110_PLACE_DIR)/place.def --out $(BUILD)/early/g110_place

# Whole sign-off of the grade, then its own checks
# The checks that need no sign-off report come first. Those that read it run after a failed
# sign-off as well, and make then stops with its code. g110/checks.mk, g110/bench_9993.mk and
# g110/stream_proof.mk hold the targets.
.PHONY: signoff-g110

signoff-g110: g110
	$(MAKE) g110-model g110-stream-proof g110-stream-proof-bad g110-flush g110-flush-bad g110-equiv g110-equiv-bad \
	  g110-bench-9993 g110-bench-9993-netlist g110-bench-9993-bad g110-bench-sim g110-bench-sim-bad \
	  g110-resets-bench g110-resets-bench-bad g110-order-bench g110-order-bench-bad g110-checks
	status=0; signoff run $(G110_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) g110-report-checks && \
	exit $$status

# Valid tags after a flush on the grade's RTL, and the two mutants that hold them open
# Mutants 97 and 106 of sign-off's draw survive its bench, as in 1.2: each holds a stage's valid
# tag open for one cycle of a flush, which gives the same outputs. The check of 1.2 catches both.
G110_FLUSH_DIR := $(G110_DIR)/flush

.PHONY: g110-flush g110-flush-bad

g110-flush: $(G110_DESIGN)
	$(LP_FLUSH_TOOLS) python3 lp/check_flush.py $(G110_DESIGN) --build $(G110_FLUSH_DIR)/good

g110-flush-bad: $(G110_DESIGN)
	@mkdir -p $(G110_FLUSH_DIR)
	@for mutant in correlation_out fit_diff; do \
	  if $(LP_FLUSH_TOOLS) python3 lp/check_flush.py $(G110_DESIGN) --build $(G110_FLUSH_DIR)/$$mutant --mutant $$mutant \
	      > $(G110_FLUSH_DIR)/$$mutant.log 2>&1; then \
	    echo "g110-flush-bad: the mutant $$mutant passed, see $(G110_FLUSH_DIR)/$$mutant.log"; exit 1; \
	  elif ! grep -q "check_flush: FAIL .*valid tags set after a flush" $(G110_FLUSH_DIR)/$$mutant.log; then \
	    echo "g110-flush-bad: the mutant $$mutant failed elsewhere, see $(G110_FLUSH_DIR)/$$mutant.log"; exit 1; \
	  else \
	    echo "g110-flush-bad: the mutant $$mutant fails as it must: $$(grep 'check_flush: FAIL' $(G110_FLUSH_DIR)/$$mutant.log)"; \
	  fi; \
	done

# Pictures of the grade's final layout: the die, the stream registers at the east edge, and the
# south and west supply pads with the fingers that link them to the core ring
.PHONY: g110-picture

g110-picture: $(G110_FINAL_DB)
	env BBM_DEF=$(G110_FINAL_DEF) BBM_PICTURE=$(G110_FINAL_DIR)/final.png BBM_RESOLUTION=2.0 $(VIEW) flow/picture.tcl
	env BBM_DEF=$(G110_FINAL_DEF) BBM_PICTURE=$(G110_FINAL_DIR)/stream.png BBM_RESOLUTION=0.5 \
	  BBM_AREA="1700 520 1960 1380" $(VIEW) flow/picture.tcl
	env BBM_DEF=$(G110_FINAL_DEF) BBM_PICTURE=$(G110_FINAL_DIR)/links.png BBM_RESOLUTION=0.4 BBM_SUPPLY=1 \
	  BBM_AREA="920 240 1420 420" $(VIEW) flow/picture.tcl
	env BBM_DEF=$(G110_FINAL_DEF) BBM_PICTURE=$(G110_FINAL_DIR)/west_links.png BBM_RESOLUTION=0.3 BBM_SUPPLY=1 \
	  BBM_AREA="240 310 400 500" $(VIEW) flow/picture.tcl

# The grade's bench in the four-state simulator at the grade's and the 99.93 MHz core periods
# Sign-off runs the bench in the two-state simulator at the grade's clocks alone. The faulty copy
# of g110-bench-9993-bad must fail here too.
G110_BENCH_SIM_DIR := $(G110_DIR)/bench_sim
G110_BENCH_SIM := env SIM="$(SIM)" python3 g110/bench_sim.py $(G110_DESIGN) --jobs $(THREADS)

.PHONY: g110-bench-sim g110-bench-sim-bad

g110-bench-sim: $(G110_DESIGN)
	$(G110_BENCH_SIM) --period 6.818 --period 7.505 --out $(G110_BENCH_SIM_DIR)/good

g110-bench-sim-bad: $(G110_DESIGN)
	python3 tests/cases/g110/bench_fault.py $(G110_DIR)/rtl.f $(G110_BENCH_SIM_DIR)/fault
	@if $(G110_BENCH_SIM) --rtl $(G110_BENCH_SIM_DIR)/fault/rtl.f --period 6.818 --out $(G110_BENCH_SIM_DIR)/bad \
	    > $(G110_BENCH_SIM_DIR)/bad.log 2>&1; then \
	  echo "g110-bench-sim-bad: the faulty copy passed, see $(G110_BENCH_SIM_DIR)/bad.log"; exit 1; \
	elif ! grep -q "FAILED.*charge sum" $(G110_BENCH_SIM_DIR)/bad.log; then \
	  echo "g110-bench-sim-bad: the faulty copy failed elsewhere, see $(G110_BENCH_SIM_DIR)/bad.log"; exit 1; \
	else \
	  echo "g110-bench-sim-bad: the faulty copy fails as it must:"; grep "FAILED" $(G110_BENCH_SIM_DIR)/bad.log; \
	fi
