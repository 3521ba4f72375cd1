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
