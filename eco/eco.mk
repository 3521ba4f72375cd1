# ECO 1: patched copy of the released sources
# Included after the stage definitions of the Makefile. The released RTL, bench, model and
# vectors stay as they are; the patches of eco/ are applied in order to a copy in the build folder.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/vectors.patch eco/bench.patch)
ECO1_COPIED := design.json $(RTL) $(wildcard tb/*.sv tb/*.svh) model/bbm_model.py model/make_cases.py \
  tests/test_model.py $(wildcard tests/cases/*.hex tests/cases/*.txt tests/cases/*.md)
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-src eco1-model

# Copy the sources and apply the patches
ECO1_SRC_RUN := rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && \
  cp --parents $(ECO1_COPIED) $(ECO1_SRC) && \
  for patch in $(ECO1_PATCHES); do \
    echo "eco1: applying $$patch"; \
    patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
  done && \
  python3 eco/design_json.py $(ECO1_SRC) $(ECO1_DESIGN)

eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): FORCE
	$(call stage,$(ECO1_DIR)/src_stamp,$(ECO1_COPIED) $(ECO1_PATCHES) eco/design_json.py eco/eco.mk,$(ECO1_DESIGN),$(ECO1_SRC_RUN))

# Model tests of the patched model, vectors included
eco1-model: eco1-src
	python3 -m pytest -q $(ECO1_SRC)/tests/test_model.py

# Synthesis of the patched RTL, with the release's script and constraints
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_RTL = $(shell cat $(ECO1_DIR)/rtl.f)
ECO1_SYNTH_RUN := env BBM_TOP=$(TOP) BBM_OUT=$(ECO1_SYNTH_DIR) BBM_FILES=$(ECO1_DIR)/rtl.f BBM_SDC=$(FUNC_SDC) \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth.tcl

.PHONY: eco1-synth

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_DESIGN) FORCE
	$(call stage,$(ECO1_SYNTH_DIR),$(ECO1_DESIGN) $(ECO1_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(ECO1_NETLIST),$(ECO1_SYNTH_RUN))

# Functional patch: the cut in the released netlist and the cells that replace it
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_EDITS := $(ECO1_PATCH_DIR)/edits.tcl
ECO1_PATCH_RUN := python3 flow/eco_patch.py --old $(FINAL_NETLIST) --new $(ECO1_NETLIST) \
  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --cut eco/eco1_cut.json --out $(ECO1_PATCH_DIR)

.PHONY: eco1 eco1-patch eco1-layout eco1-final eco1-gds eco1-extract eco1-equiv

eco1-patch: $(ECO1_EDITS)

$(ECO1_EDITS): $(ECO1_NETLIST) $(FINAL_DB) FORCE
	$(call stage,$(ECO1_PATCH_DIR),$(FINAL_NETLIST) $(ECO1_NETLIST) eco/eco1_cut.json flow/eco_patch.py,$(ECO1_EDITS) $(ECO1_PATCH_DIR)/patch.json,$(ECO1_PATCH_RUN))

# Patch, placement of the new cells and routing of the touched nets on the released database
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_ROUTE_DB := $(ECO1_LAYOUT_DIR)/route.odb
ECO1_LAYOUT_RUN := python3 flow/eco_goals.py signoff/bbm_chip_eco1.toml $(ECO1_PATCH_DIR)/patch.json && \
  env BBM_IN=$(FINAL_DB) BBM_EDITS=$(ECO1_EDITS) BBM_NEW_CELLS=$(ECO1_PATCH_DIR)/new_cells.txt \
  BBM_TOUCHED=$(ECO1_PATCH_DIR)/touched_nets.txt BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_OUT=$(ECO1_LAYOUT_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit flow/eco1.tcl

eco1-layout: $(ECO1_ROUTE_DB)

$(ECO1_ROUTE_DB): $(ECO1_EDITS) FORCE
	$(call stage,$(ECO1_LAYOUT_DIR),$(FINAL_DB) $(ECO1_EDITS) $(ECO1_PATCH_DIR)/new_cells.txt $(ECO1_PATCH_DIR)/touched_nets.txt flow/eco1.tcl flow/eco_goals.py signoff/bbm_chip_eco1.toml $(BACKEND_SHARED),$(ECO1_ROUTE_DB),$(ECO1_LAYOUT_RUN))

# Fill cells, checks and the views that sign-off reads, as for the release
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_FINAL_DB := $(ECO1_FINAL_DIR)/final.odb
ECO1_FINAL_DEF := $(ECO1_FINAL_DIR)/$(TOP).def
ECO1_FINAL_NETLIST := $(ECO1_FINAL_DIR)/$(TOP).v
ECO1_FINAL_RUN := env BBM_IN=$(ECO1_ROUTE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(ECO1_FINAL_DIR) \
  BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit flow/final.tcl

eco1-final: $(ECO1_FINAL_DB)

$(ECO1_FINAL_DB): $(ECO1_ROUTE_DB) FORCE
	$(call stage,$(ECO1_FINAL_DIR),$(ECO1_ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/final.tcl $(BACKEND_SHARED),$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST),$(ECO1_FINAL_RUN))

# Stream, seal ring and fill, as for the release
ECO1_GDS_DIR := $(ECO1_DIR)/gds
ECO1_MERGED_GDS := $(ECO1_GDS_DIR)/$(TOP).gds
ECO1_GDS := $(ECO1_FINAL_DIR)/$(TOP).gds
ECO1_SEAL_FILL_DIR := $(ECO1_DIR)/fill
ECO1_GDS_RUN := env BBM_DEF=$(ECO1_FINAL_DEF) BBM_GDS=$(ECO1_MERGED_GDS) $(GDS_PYTHON) flow/gds.py
ECO1_FILL_RUN := env BBM_IN=$(ECO1_MERGED_GDS) BBM_DEF=$(ECO1_FINAL_DEF) BBM_GDS=$(ECO1_GDS) BBM_OUT=$(ECO1_SEAL_FILL_DIR) \
  BBM_THREADS=$(THREADS) $(GDS_PYTHON) flow/fill.py

$(ECO1_MERGED_GDS): $(ECO1_FINAL_DB) FORCE
	$(call stage,$(ECO1_GDS_DIR),$(ECO1_FINAL_DEF) $(ECO1_FINAL_DIR)/views.txt flow/gds.py,$(ECO1_MERGED_GDS),$(ECO1_GDS_RUN))

eco1-gds: $(ECO1_GDS)

$(ECO1_GDS): $(ECO1_MERGED_GDS) FORCE
	$(call stage,$(ECO1_SEAL_FILL_DIR),$(ECO1_MERGED_GDS) $(ECO1_FINAL_DEF) flow/fill.py flow/density.py $(SEAL_FILL_KIT),$(ECO1_GDS) $(ECO1_SEAL_FILL_DIR)/density.txt,$(ECO1_FILL_RUN))

# Parasitics of every corner
ECO1_EXTRACT_DIR := $(ECO1_DIR)/extract
ECO1_EXTRACT_RUN := env BBM_DEF=$(ECO1_FINAL_DEF) BBM_VIEWS=$(ECO1_FINAL_DIR)/views.txt BBM_OUT=$(ECO1_EXTRACT_DIR) $(EXTRACT) flow/extract.tcl

eco1-extract: $(ECO1_EXTRACT_DIR)/typ.spef

$(ECO1_EXTRACT_DIR)/typ.spef: $(ECO1_FINAL_DB) FORCE
	$(call stage,$(ECO1_EXTRACT_DIR),$(ECO1_FINAL_DEF) $(ECO1_FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk,$(addprefix $(ECO1_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),$(ECO1_EXTRACT_RUN))

eco1: $(ECO1_GDS) $(ECO1_EXTRACT_DIR)/typ.spef

# Equivalence of the patched and of the final netlist with the patched RTL
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv
ECO1_EQUIV_ENV = env TOP=$(TOP) RTL="$(ECO1_RTL)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV)
ECO1_EQUIV_INPUTS = $(ECO1_DESIGN) $(ECO1_RTL) tools/equiv.sh $(wildcard tools/pads/*.v) tools/tools.mk

eco1-equiv: $(ECO1_FINAL_DB)
	$(call stage,$(ECO1_EQUIV_DIR)/patch,$(ECO1_EQUIV_INPUTS) $(ECO1_LAYOUT_DIR)/patch.v,$(ECO1_EQUIV_DIR)/patch/result.txt,$(ECO1_EQUIV_ENV) tools/equiv.sh $(ECO1_LAYOUT_DIR)/patch.v $(ECO1_EQUIV_DIR)/patch $(ECO1_SYNTH_DIR)/stages)
	$(call stage,$(ECO1_EQUIV_DIR)/final,$(ECO1_EQUIV_INPUTS) $(ECO1_FINAL_NETLIST),$(ECO1_EQUIV_DIR)/final/result.txt,$(ECO1_EQUIV_ENV) tools/equiv.sh $(ECO1_FINAL_NETLIST) $(ECO1_EQUIV_DIR)/final $(ECO1_SYNTH_DIR)/stages)

# Enable and swap paths before and after, with the replaced and the new cells in series
ECO1_PATHS_DIR := $(ECO1_DIR)/paths
ECO1_PATHS_RUN = env BBM_SDC=$(FUNC_SDC) BBM_THREADS=$(THREADS) BBM_CORNER=$$corner

.PHONY: eco1-paths eco1-paths-bad

eco1-paths: eco1-extract
	@mkdir -p $(ECO1_PATHS_DIR)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  open(sys.argv[2], "w").write("".join(c["name"] + "\n" for c in r["cells_removed"])); \
	  open(sys.argv[3], "w").write("".join(c["name"] + "\n" for c in r["cells_added"]))' \
	  $(ECO1_PATCH_DIR)/patch.json $(ECO1_PATHS_DIR)/release_cells.txt $(ECO1_PATHS_DIR)/eco_cells.txt
	for corner in slow fast; do \
	  $(ECO1_PATHS_RUN) BBM_IN=$(FINAL_DB) BBM_SPEF=$(EXTRACT_DIR)/$$corner.spef BBM_SERIES=$(ECO1_PATHS_DIR)/release_cells.txt \
	    BBM_OUT=$(ECO1_PATHS_DIR)/release $(PNR) -exit flow/eco_paths.tcl > $(ECO1_PATHS_DIR)/release_$$corner.log 2>&1 || exit 1; \
	  $(ECO1_PATHS_RUN) BBM_IN=$(ECO1_FINAL_DB) BBM_SPEF=$(ECO1_EXTRACT_DIR)/$$corner.spef BBM_SERIES=$(ECO1_PATHS_DIR)/eco_cells.txt \
	    BBM_OUT=$(ECO1_PATHS_DIR)/eco $(PNR) -exit flow/eco_paths.tcl > $(ECO1_PATHS_DIR)/eco_$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/eco_compare.py $(ECO1_PATHS_DIR)/release $(ECO1_PATHS_DIR)/eco | tee $(ECO1_PATHS_DIR)/compare.txt

# A series list that names a missing cell and a report short of its rows must both fail
eco1-paths-bad: eco1-paths
	@mkdir -p $(ECO1_PATHS_DIR)/bad/short
	@if $(ECO1_PATHS_RUN) corner=slow BBM_CORNER=slow BBM_IN=$(ECO1_FINAL_DB) BBM_SPEF=$(ECO1_EXTRACT_DIR)/slow.spef \
	    BBM_SERIES=tests/cases/eco/missing_cell.txt BBM_OUT=$(ECO1_PATHS_DIR)/bad/missing $(PNR) -exit flow/eco_paths.tcl \
	    > $(ECO1_PATHS_DIR)/bad/missing.log 2>&1; then \
	  echo "eco1-paths-bad: the missing cell passed, see $(ECO1_PATHS_DIR)/bad/missing.log"; exit 1; \
	elif ! grep -q "eco paths: no cell" $(ECO1_PATHS_DIR)/bad/missing.log; then \
	  echo "eco1-paths-bad: the missing cell failed elsewhere, see $(ECO1_PATHS_DIR)/bad/missing.log"; exit 1; \
	else echo "eco1-paths-bad: the missing cell fails as it must: $$(grep -m 1 'eco paths: no cell' $(ECO1_PATHS_DIR)/bad/missing.log)"; fi
	@head -n 5 $(ECO1_PATHS_DIR)/eco/paths_slow.txt > $(ECO1_PATHS_DIR)/bad/short/paths_slow.txt
	@cp $(ECO1_PATHS_DIR)/eco/paths_fast.txt $(ECO1_PATHS_DIR)/bad/short/
	@if python3 flow/eco_compare.py $(ECO1_PATHS_DIR)/release $(ECO1_PATHS_DIR)/bad/short > $(ECO1_PATHS_DIR)/bad/short.log 2>&1; then \
	  echo "eco1-paths-bad: the short report passed, see $(ECO1_PATHS_DIR)/bad/short.log"; exit 1; \
	elif ! grep -q "eco paths: FAIL .* of the 28" $(ECO1_PATHS_DIR)/bad/short.log; then \
	  echo "eco1-paths-bad: the short report failed elsewhere, see $(ECO1_PATHS_DIR)/bad/short.log"; exit 1; \
	else echo "eco1-paths-bad: the short report fails as it must: $$(grep -m 1 'eco paths: FAIL' $(ECO1_PATHS_DIR)/bad/short.log)"; fi

# Own checks of the chip with ECO 1, as for the release
# The checks that read a built file take its path from the command line of a second make; the
# stages that they would rebuild have rules of their own above.
ECO1_SIGNOFF_REPORT := $(BUILD)/signoff/bbm_chip_eco1/report.json
ECO1_LAYERS_BAD_DIR := $(ECO1_DIR)/check/bad_layers

.PHONY: eco1-checks eco1-check-clock eco1-check-floorplan eco1-netlist-checks eco1-bench-checks eco1-paths-checks

eco1-check-clock: $(ECO1_FINAL_DB)
	$(MAKE) check-clock check-clock-bad CLOCK_DB=$(ECO1_FINAL_DB) CLOCK_DIR=$(ECO1_DIR)/clock

eco1-check-floorplan: $(ECO1_FINAL_DB)
	python3 flow/check_floorplan.py $(ECO1_FINAL_DEF)
	python3 tests/cases/floorplan/bad_layers.py $(ECO1_FINAL_DEF) $(ECO1_LAYERS_BAD_DIR)
	@if python3 flow/check_floorplan.py $(ECO1_LAYERS_BAD_DIR)/bad_layers.def > $(ECO1_LAYERS_BAD_DIR)/check.log; then \
	  echo "eco1-check-floorplan: $(ECO1_LAYERS_BAD_DIR)/bad_layers.def passed, see $(ECO1_LAYERS_BAD_DIR)/check.log"; exit 1; \
	elif ! diff <(sort $(ECO1_LAYERS_BAD_DIR)/expected.txt) \
	    <(grep ': FAIL' $(ECO1_LAYERS_BAD_DIR)/check.log | grep -v ' problems in ' | sort) > $(ECO1_LAYERS_BAD_DIR)/diff.txt; then \
	  echo "eco1-check-floorplan: the bad layers did not fail as expected, see $(ECO1_LAYERS_BAD_DIR)/diff.txt"; exit 1; \
	else \
	  echo "eco1-check-floorplan: bad_layers.def fails as it must:"; grep ': FAIL' $(ECO1_LAYERS_BAD_DIR)/check.log; \
	fi

eco1-netlist-checks: $(ECO1_FINAL_DB) eco1-extract
	$(MAKE) netlist-checks CHECK_STAGE=eco1_final CHECK_DB=$(ECO1_FINAL_DB) CHECK_SPEF=$(ECO1_EXTRACT_DIR)/typ.spef \
	  XCHECK_RTL="--rtl-list $(ECO1_DIR)/rtl.f"

eco1-bench-checks: $(ECO1_DESIGN)
	$(CHECK_TOOLS) python3 tb/run_gate_probes.py --build $(ECO1_DIR)/gate_probes --rtl $(ECO1_SRC)/rtl

eco1-paths-checks: $(ECO1_GDS) eco1-extract
	$(MAKE) worst-paths worst-paths-bad fill-coupling fill-coupling-bad FINAL_DB=$(ECO1_FINAL_DB) FINAL_DEF=$(ECO1_FINAL_DEF) \
	  FINAL_DIR=$(ECO1_FINAL_DIR) GDS=$(ECO1_GDS) MERGED_GDS=$(ECO1_MERGED_GDS) EXTRACT_DIR=$(ECO1_EXTRACT_DIR) \
	  PATHS_DIR=$(ECO1_DIR)/worst_paths FILL_DIR=$(ECO1_DIR)/fill_coupling PATHS_REFERENCE=$(ECO1_SIGNOFF_REPORT)

# Hand-off views of release 1.1, beside those of the release
ECO1_HANDOFF_DIR := $(BUILD)/handoff_1.1
ECO1_VIEWS_DIR := $(ECO1_DIR)/views
ECO1_LAYOUT_VIEWS := $(addprefix $(ECO1_HANDOFF_DIR)/$(TOP),.v _power.v _func.sdc _shift.sdc _bondpads.csv .lef)
ECO1_VIEW_INPUTS := $(ECO1_FINAL_DB) $(FUNC_SDC) flow/views.tcl $(BACKEND_SHARED)
ECO1_LAYOUT_VIEWS_RUN := env BBM_VIEW=layout BBM_IN=$(ECO1_FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_HANDOFF=$(ECO1_HANDOFF_DIR) BBM_OUT=$(ECO1_VIEWS_DIR)/layout BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl
eco1_liberty = $(ECO1_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).lib
eco1_spef = $(ECO1_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).spef
eco1_corner_run = env BBM_VIEW=$(1) BBM_IN=$(ECO1_FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SPEF=$(ECO1_EXTRACT_DIR)/$(1).spef \
  BBM_LIBERTY=$(call eco1_liberty,$(1)) BBM_SPEF_OUT=$(call eco1_spef,$(1)) \
  BBM_HANDOFF=$(ECO1_HANDOFF_DIR) BBM_OUT=$(ECO1_VIEWS_DIR)/$(1) BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl
ECO1_HANDOFF_GDS := $(ECO1_HANDOFF_DIR)/$(TOP).gds
ECO1_HANDOFF_VIEWS := $(ECO1_HANDOFF_GDS) $(ECO1_LAYOUT_VIEWS) \
  $(foreach corner,$(VIEW_CORNERS),$(call eco1_liberty,$(corner)) $(call eco1_spef,$(corner)))
ECO1_HANDOFF_RUN := cp $(ECO1_GDS) $(ECO1_HANDOFF_GDS) && \
  for view in $(ECO1_HANDOFF_VIEWS); do \
    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
  done && \
  ( cd $(ECO1_HANDOFF_DIR) && for view in $(notdir $(ECO1_HANDOFF_VIEWS)); do \
    printf "%12d  %s  %s\n" $$(stat -c %s $$view) $$(sha256sum $$view | cut -d" " -f1) $$view; \
  done ) > $(ECO1_HANDOFF_DIR)/manifest.txt && \
  cat $(ECO1_HANDOFF_DIR)/manifest.txt

.PHONY: eco1-views eco1-handoff eco1-handoff-check eco1-handoff-check-bad eco1-changes

ECO1_VIEW_CORNER_TARGETS := $(VIEW_CORNERS:%=eco1-views-%)

.PHONY: eco1-views-layout $(ECO1_VIEW_CORNER_TARGETS)

eco1-views: eco1-views-layout $(ECO1_VIEW_CORNER_TARGETS)

eco1-views-layout: $(ECO1_FINAL_DB)
	$(call stage,$(ECO1_VIEWS_DIR)/layout,$(ECO1_VIEW_INPUTS) $(SHIFT_SDC),$(ECO1_LAYOUT_VIEWS),$(ECO1_LAYOUT_VIEWS_RUN))

$(ECO1_VIEW_CORNER_TARGETS): eco1-views-%: $(ECO1_FINAL_DB) eco1-extract
	$(call stage,$(ECO1_VIEWS_DIR)/$*,$(ECO1_VIEW_INPUTS) $(ECO1_EXTRACT_DIR)/$*.spef,$(call eco1_liberty,$*) $(call eco1_spef,$*),$(call eco1_corner_run,$*))

eco1-handoff: eco1-views $(ECO1_GDS)
	$(call stage,$(ECO1_VIEWS_DIR)/handoff,$(ECO1_GDS) $(filter-out $(ECO1_HANDOFF_GDS),$(ECO1_HANDOFF_VIEWS)),$(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_DIR)/manifest.txt,$(ECO1_HANDOFF_RUN))

eco1-handoff-check:
	$(MAKE) handoff-check ECO1_SUBMAKE=1 HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_REFERENCE=$(ECO1_SIGNOFF_REPORT) \
	  HANDOFF_CHECK_DIR=$(BUILD)/check/handoff_1.1

eco1-handoff-check-bad:
	$(MAKE) handoff-check-bad ECO1_SUBMAKE=1 HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_REFERENCE=$(ECO1_SIGNOFF_REPORT) \
	  HANDOFF_CHECK_DIR=$(BUILD)/check/handoff_1.1

# Whole sign-off of the chip with ECO 1, then its own checks
ECO1_CONFIG := signoff/bbm_chip_eco1.toml

.PHONY: signoff-eco1

signoff-eco1: eco1
	$(MAKE) eco1-model eco1-goals-bad eco1-bench-bad eco1-equiv eco1-equiv-bad eco1-paths eco1-paths-bad \
	  eco1-check-clock eco1-check-floorplan
	status=0; signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco1-netlist-checks eco1-bench-checks eco1-paths-checks && \
	exit $$status

# The patched netlist against the release RTL must fail, or the proof shows nothing of the patch
eco1-equiv-bad: eco1-equiv
	@if env TOP=$(TOP) RTL="$(RTL)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	    tools/equiv.sh $(ECO1_FINAL_NETLIST) $(ECO1_EQUIV_DIR)/against_release $(SYNTH_DIR)/stages \
	    > $(ECO1_EQUIV_DIR)/against_release.log 2>&1; then \
	  echo "eco1-equiv-bad: the patched netlist passed against the release RTL, see $(ECO1_EQUIV_DIR)/against_release.log"; exit 1; \
	elif ! grep -q "equiv: FAIL" $(ECO1_EQUIV_DIR)/against_release.log; then \
	  echo "eco1-equiv-bad: the check against the release RTL did not run, see $(ECO1_EQUIV_DIR)/against_release.log"; exit 1; \
	else \
	  echo "eco1-equiv-bad: the patched netlist differs from the release RTL as it must:"; \
	  grep -m 3 "Verdict\|equiv: FAIL" $(ECO1_EQUIV_DIR)/against_release.log; \
	fi

# Views of both releases
# The read-back of release 1.1 calls the release's targets in a second make, which must not come
# back here.
handoff: eco1-handoff
ifndef ECO1_SUBMAKE
handoff-check: eco1-handoff-check
handoff-check-bad: eco1-handoff-check-bad
endif

# Change list for integration, from the last sign-off runs of both chips
# make eco1-changes RUN=name names the run that the figures come from.
RELEASE_SIGNOFF_REPORT := $(BUILD)/signoff/$(TOP)/report.json
RUN ?= local

eco1-changes: eco1-paths $(ECO1_GDS)
	@mkdir -p $(ECO1_HANDOFF_DIR)
	python3 flow/eco_changes.py --patch $(ECO1_PATCH_DIR)/patch.json --release-def $(FINAL_DEF) --eco-def $(ECO1_FINAL_DEF) \
	  --release-density $(SEAL_FILL_DIR)/density.txt --eco-density $(ECO1_SEAL_FILL_DIR)/density.txt \
	  --release-report $(RELEASE_SIGNOFF_REPORT) --eco-report $(ECO1_SIGNOFF_REPORT) \
	  --paths $(ECO1_PATHS_DIR)/compare.txt --run "$(RUN)" --out $(ECO1_HANDOFF_DIR)/changes.md

eco1-handoff: eco1-changes

# The patched bench on the release RTL must fail in every run that the ECO changes
ECO1_BENCH_BAD_DIR := $(ECO1_DIR)/bench_bad
ECO1_CHANGED_RUNS := markers windows windows_edge slips last_turn

.PHONY: eco1-bench-bad

eco1-bench-bad: $(ECO1_DESIGN)
	rm -rf $(ECO1_BENCH_BAD_DIR) && mkdir -p $(ECO1_BENCH_BAD_DIR)/eco1
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open("design.json"))["files"]; \
	  open(sys.argv[2], "w").write(json.dumps(design, indent=2))' $(ECO1_DESIGN) $(ECO1_BENCH_BAD_DIR)/eco1/design.json
	@status=0; signoff run $(ECO1_CONFIG) -D build=$(ECO1_BENCH_BAD_DIR) --only bench -j $(THREADS) \
	    --out $(ECO1_BENCH_BAD_DIR)/signoff > $(ECO1_BENCH_BAD_DIR)/signoff.log 2>&1 || status=$$?; \
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  items = {item["name"]: item["status"] for item in report["checks"]["bench"]["items"]}; \
	  changed = sys.argv[2].split(); \
	  wrong = [run for run, status in items.items() if run.startswith("run/") and \
	           (status == "pass") == any(run.startswith(f"run/test={name},") for name in changed)]; \
	  print("eco1-bench-bad: runs on the release RTL: " + ", ".join(f"{run[4:]} {status}" for run, status in items.items() if run.startswith("run/"))); \
	  sys.exit(f"eco1-bench-bad: FAIL these runs did not fail or pass as expected: {wrong}" if wrong or len(items) < 12 else 0)' \
	  $(ECO1_BENCH_BAD_DIR)/signoff/report.json "$(ECO1_CHANGED_RUNS)"

# Goals that the patch does not set must fail
.PHONY: eco1-goals-bad

eco1-goals-bad: $(ECO1_EDITS)
	@mkdir -p $(ECO1_DIR)/goals_bad
	@if python3 flow/eco_goals.py tests/cases/eco/wrong_goals.toml $(ECO1_PATCH_DIR)/patch.json > $(ECO1_DIR)/goals_bad/log.txt 2>&1; then \
	  echo "eco1-goals-bad: tests/cases/eco/wrong_goals.toml passed, see $(ECO1_DIR)/goals_bad/log.txt"; exit 1; \
	elif ! grep -q "eco goals: FAIL cells_added" $(ECO1_DIR)/goals_bad/log.txt; then \
	  echo "eco1-goals-bad: the wrong goals failed elsewhere, see $(ECO1_DIR)/goals_bad/log.txt"; exit 1; \
	else \
	  echo "eco1-goals-bad: the wrong goals fail as they must:"; grep "FAIL" $(ECO1_DIR)/goals_bad/log.txt; \
	fi

# Trunk plan as built for release 1.1, from the clock report of a named run
# make eco1-trunk-doc RUN=name COMMIT=hash
eco1-trunk-doc: eco1-check-clock
	@if [ -z "$(RUN)" ] || [ "$(RUN)" = local ] || [ -z "$(COMMIT)" ]; then echo "eco1-trunk-doc: give RUN=run name and COMMIT=commit"; exit 1; fi
	python3 flow/trunk_doc.py $(ECO1_DIR)/clock/final --run "$(RUN)" --commit "$(COMMIT)" --out doc/trunk_1.1.rst --target eco1-trunk-doc

# A patch record that leaves out one added cell must fail the change list
.PHONY: eco1-changes-bad

eco1-changes-bad: eco1-changes
	@mkdir -p $(ECO1_DIR)/changes_bad
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); patch["cells_added"] = patch["cells_added"][1:]; \
	  open(sys.argv[2], "w").write(json.dumps(patch))' $(ECO1_PATCH_DIR)/patch.json $(ECO1_DIR)/changes_bad/patch.json
	@if python3 flow/eco_changes.py --patch $(ECO1_DIR)/changes_bad/patch.json --release-def $(FINAL_DEF) --eco-def $(ECO1_FINAL_DEF) \
	    --release-density $(SEAL_FILL_DIR)/density.txt --eco-density $(ECO1_SEAL_FILL_DIR)/density.txt \
	    --release-report $(RELEASE_SIGNOFF_REPORT) --eco-report $(ECO1_SIGNOFF_REPORT) --paths $(ECO1_PATHS_DIR)/compare.txt \
	    --run bad --out $(ECO1_DIR)/changes_bad/changes.md > $(ECO1_DIR)/changes_bad/log.txt 2>&1; then \
	  echo "eco1-changes-bad: the short patch record passed, see $(ECO1_DIR)/changes_bad/log.txt"; exit 1; \
	elif ! grep -q "eco changes: FAIL the cells added" $(ECO1_DIR)/changes_bad/log.txt; then \
	  echo "eco1-changes-bad: the short patch record failed elsewhere, see $(ECO1_DIR)/changes_bad/log.txt"; exit 1; \
	else \
	  echo "eco1-changes-bad: the short patch record fails as it must: $$(grep 'eco changes: FAIL' $(ECO1_DIR)/changes_bad/log.txt)"; \
	fi

eco1-handoff: eco1-changes-bad
