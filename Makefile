# Kloof-BBM build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := bbm_chip
BUILD := build
CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/func.sdc

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Scripts that the floorplan and placement stages source besides their own
FLOW_SHARED := flow/common.tcl flow/macros.tcl flow/pads.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb

.PHONY: all synth floorplan place picture equiv equiv-synth equiv-place early early-synth \
        check-floorplan check-floorplan-final bench model python-packages signoff signoff-all signoff-1.0 clean FORCE

all: place

# Run a stage unless the content of its inputs and its command match the stamp of its last run
# $(1) stage folder, $(2) input files, $(3) outputs, $(4) command
define stage
	@mkdir -p $(1)
	@hash=$$( { echo '$(4)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(1)/inputs.sha256 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
	  echo "$(patsubst $(BUILD)/%,%,$(1)): inputs unchanged, kept"; \
	else \
	  rm -f $(1)/inputs.sha256; \
	  echo "$(patsubst $(BUILD)/%,%,$(1)): running, log in $(1)/log.txt"; \
	  start=$$SECONDS; \
	  ( $(4) ) 2>&1 | tee $(1)/log.txt && \
	  echo "$$hash" > $(1)/inputs.sha256 && \
	  echo "$(patsubst $(BUILD)/%,%,$(1)): done in $$((SECONDS - start)) s"; \
	fi
endef

# Synthesis
SYNTH_INPUTS := design.json $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
SYNTH_RUN := printf "%s\n" $(RTL) > $(SYNTH_DIR)/rtl.f && \
  env BBM_TOP=$(TOP) BBM_OUT=$(SYNTH_DIR) BBM_FILES=$(SYNTH_DIR)/rtl.f BBM_SDC=$(FUNC_SDC) \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth.tcl

synth: $(NETLIST)

$(NETLIST): FORCE
	$(call stage,$(SYNTH_DIR),$(SYNTH_INPUTS),$(NETLIST),$(SYNTH_RUN))

# Floorplan
FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_SHARED) tools/tools.mk
FLOORPLAN_RUN := env BBM_NETLIST=$(NETLIST) BBM_SDC=$(FUNC_SDC) BBM_IN= BBM_OUT=$(FLOORPLAN_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/floorplan.tcl

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(NETLIST) FORCE
	$(call stage,$(FLOORPLAN_DIR),$(FLOORPLAN_INPUTS),$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/floorplan.def,$(FLOORPLAN_RUN))

# Placement
PLACE_INPUTS := $(FLOORPLAN_DB) $(NETLIST) $(FUNC_SDC) flow/place.tcl $(FLOW_SHARED) tools/tools.mk
PLACE_RUN := env BBM_NETLIST=$(NETLIST) BBM_SDC=$(FUNC_SDC) BBM_IN=$(FLOORPLAN_DB) BBM_OUT=$(PLACE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/place.tcl

place: $(PLACE_DB)

$(PLACE_DB): $(FLOORPLAN_DB) FORCE
	$(call stage,$(PLACE_DIR),$(PLACE_INPUTS),$(PLACE_DB) $(PLACE_DIR)/place.def,$(PLACE_RUN))

# Picture of the placed die
picture: $(PLACE_DB)
	env BBM_DEF=$(PLACE_DIR)/place.def BBM_PICTURE=$(PLACE_DIR)/place.png $(VIEW) flow/picture.tcl

# Equivalence with the RTL
EQUIV_ENV := env TOP=$(TOP) RTL="$(RTL)" LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV)
EQUIV_INPUTS := design.json $(RTL) tools/equiv.sh $(wildcard tools/pads/*.v) tools/tools.mk

equiv: equiv-synth equiv-place

EQUIV_SYNTH_RUN := $(EQUIV_ENV) tools/equiv.sh $(NETLIST) $(EQUIV_DIR)/synth $(SYNTH_DIR)/stages

equiv-synth: $(NETLIST)
	$(call stage,$(EQUIV_DIR)/synth,$(EQUIV_INPUTS) $(NETLIST),$(EQUIV_DIR)/synth/result.txt,$(EQUIV_SYNTH_RUN))

# The placed netlist is written from the database, with scan and repair buffers in it
PLACED_NETLIST := $(EQUIV_DIR)/place/placed.v
WRITE_PLACED := echo "read_db $(PLACE_DB)" > $(EQUIV_DIR)/place/write.tcl && \
  echo "write_verilog $(PLACED_NETLIST)" >> $(EQUIV_DIR)/place/write.tcl && \
  $(PNR) -exit $(EQUIV_DIR)/place/write.tcl
EQUIV_PLACE_RUN := $(WRITE_PLACED) && $(EQUIV_ENV) tools/equiv.sh $(PLACED_NETLIST) $(EQUIV_DIR)/place $(SYNTH_DIR)/stages

equiv-place: $(PLACE_DB)
	$(call stage,$(EQUIV_DIR)/place,$(EQUIV_INPUTS) $(PLACE_DB),$(EQUIV_DIR)/place/result.txt,$(EQUIV_PLACE_RUN))

# Constraint checks before routing
early: $(PLACE_DB)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACE_DIR)/place.def --out $(BUILD)/early/place

early-synth: $(NETLIST)
	signoff run $(CONFIG) -j $(THREADS) --early $(NETLIST) --out $(BUILD)/early/synth

# Floorplan and scan checks of both layout stages
# The hand-written bad floorplan must fail, or the checker has lost a check.
check-floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py $(FLOORPLAN_DIR)/floorplan.def
	python3 flow/check_floorplan.py $(PLACE_DIR)/place.def
	@if python3 flow/check_floorplan.py tests/cases/floorplan/bad_floorplan.def > $(BUILD)/bad_floorplan.log; then \
	  echo "check-floorplan: tests/cases/floorplan/bad_floorplan.def passed, see $(BUILD)/bad_floorplan.log"; exit 1; \
	else \
	  echo "check-floorplan: tests/cases/floorplan/bad_floorplan.def fails as it must ($$(grep -c ': FAIL' $(BUILD)/bad_floorplan.log) findings)"; \
	fi

# Floorplan, scan and layer checks of the routed chip
# A copy of the final DEF with signal wiring and a stray supply on TopMetal2 must fail on exactly
# those findings and no others.
LAYERS_BAD_DIR := $(BUILD)/check/bad_layers

check-floorplan-final: final
	python3 flow/check_floorplan.py $(FINAL_DEF)
	python3 tests/cases/floorplan/bad_layers.py $(FINAL_DEF) $(LAYERS_BAD_DIR)
	@if python3 flow/check_floorplan.py $(LAYERS_BAD_DIR)/bad_layers.def > $(LAYERS_BAD_DIR)/check.log; then \
	  echo "check-floorplan-final: $(LAYERS_BAD_DIR)/bad_layers.def passed, see $(LAYERS_BAD_DIR)/check.log"; exit 1; \
	elif ! diff <(sort $(LAYERS_BAD_DIR)/expected.txt) \
	    <(grep ': FAIL' $(LAYERS_BAD_DIR)/check.log | grep -v ' problems in ' | sort) > $(LAYERS_BAD_DIR)/diff.txt; then \
	  echo "check-floorplan-final: the bad layers did not fail as expected, see $(LAYERS_BAD_DIR)/diff.txt"; exit 1; \
	else \
	  echo "check-floorplan-final: bad_layers.def fails as it must:"; grep ': FAIL' $(LAYERS_BAD_DIR)/check.log; \
	fi

# Bench and model
bench:
	signoff run $(CONFIG) --only design,bench

model: python-packages
	python3 -m pytest -q tests/test_model.py

# Install the Python packages that the model tests import, where they are missing
python-packages:
	@python3 -c 'import pytest' 2>/dev/null || python3 -m pip install --quiet pytest
	@python3 -c 'import pytest; print("python-packages: pytest", pytest.__version__)'

# Whole sign-off of the releases in production, 2.0 and 3.0, from their routed chips, each followed
# by its own checks
# A release's sign-off runs whatever the one before gave, and make stops at the end with the worst
# code. SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=

# The enable and swap paths of 2.0 are compared with those of the routed base of 1.3, so the base is
# laid out and extracted first, without its fill or sign-off.
signoff: python-packages
	status=0; \
	$(MAKE) sp-extract || status=1; \
	$(MAKE) signoff-g110 || status=1; \
	$(MAKE) signoff-h512 || status=1; \
	exit $$status

# Every release: 1.0, ECO 1, 1.2, the base of 1.3, ECO 2, 2.0 and 3.0
signoff-all: python-packages
	status=0; \
	$(MAKE) signoff-1.0 || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-lp || status=1; \
	$(MAKE) signoff-sp || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	$(MAKE) signoff || status=1; \
	exit $$status

# Release 1.0, then the checks of its netlist
# The own clock and layout checks come first, since they take seconds. The checks of the netlist
# run after a failed sign-off as well, and make then stops with its code.
signoff-1.0: python-packages gds extract clock-report
	$(MAKE) check-clock check-clock-bad check-floorplan-final fill-bad
	status=0; signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) netlist-checks CHECK_STAGE=final CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(EXTRACT_DIR)/typ.spef && \
	$(MAKE) bench-checks worst-paths worst-paths-bad fill-coupling fill-coupling-bad || status=1; \
	exit $$status

clean: clean-backend
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR)

FORCE:

include flow/backend.mk
include flow/views.mk
include tests/own.mk
include flow/paths.mk
include tests/handoff/handoff.mk
include tb/bench.mk
include eco/eco.mk
include lp/lp.mk
include sp/sp.mk
include sp/spares_check.mk
include eco2/layout.mk
include eco/eco2.mk
include tools/differs.mk
include sp/checks.mk
include eco2/masks.mk
include eco2/handoff.mk
include g110/g110.mk
include g110/stream_proof.mk
include g110/bench_9993.mk
include g110/checks.mk
include g110/handoff.mk
include g110/resets_bench.mk
include h512/h512.mk
include h512/cases.mk
include h512/layout.mk
include h512/backend.mk
include h512/bench_locked.mk
include h512/probes.mk
include h512/stream_proof.mk
include h512/checks.mk
include h512/handoff.mk
