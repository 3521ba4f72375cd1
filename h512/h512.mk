# Release 3.0: the derivative for rings of 64 to 512 buckets
# The derivative's patches go over the release 2.0 copy of the sources, in a copy of their own, and
# its vectors at other harmonic numbers come from tests/cases/h512. Releases 1.0 to 2.0 keep their
# sources, scripts and configurations.

H512_DIR := $(BUILD)/h512

# Sources of the derivative
H512_SRC := $(H512_DIR)/src
H512_PATCHES := $(wildcard h512/rtl.patch h512/model.patch h512/bench.patch)
H512_CASES := $(wildcard tests/cases/h512/*.hex tests/cases/h512/*.txt)
H512_DESIGN := $(H512_DIR)/design.json
H512_RTL = $(shell cat $(H512_DIR)/rtl.f)
H512_CONFIG := signoff/bbm_chip_h512.toml

.PHONY: h512-src h512-model

H512_SRC_RUN := rm -rf $(H512_SRC) && mkdir -p $(H512_SRC) && \
  cp --parents $(ECO1_COPIED) $(H512_SRC) && \
  for patch in $(LP_PATCHES) $(ECO2_PATCHES) $(G110_PATCHES) $(H512_PATCHES); do \
    echo "h512: applying $$patch"; \
    patch -d $(H512_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
  done && \
  mkdir -p $(H512_SRC)/tests/cases/h512 && $(if $(H512_CASES),cp $(H512_CASES) $(H512_SRC)/tests/cases/h512/ &&) \
  python3 eco/design_json.py $(H512_SRC) $(H512_DESIGN)

h512-src: $(H512_DESIGN)

$(H512_DESIGN): FORCE
	$(call stage,$(H512_DIR)/src_stamp,$(ECO1_COPIED) $(LP_PATCHES) $(ECO2_PATCHES) $(G110_PATCHES) $(H512_PATCHES) $(H512_CASES) eco/design_json.py h512/h512.mk,$(H512_DESIGN),$(H512_SRC_RUN))

h512-model: h512-src python-packages
	python3 -m pytest -q $(H512_SRC)/tests/test_model.py
