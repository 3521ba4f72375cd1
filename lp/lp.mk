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
# Synthesis reads the test clock select as a buffer, since it infers no gate behind a multiplexer of
# clocks, and the multiplexers go back into the netlist after it (tools/restore_clock_mux.py).
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_RAW_DIR := $(LP_SYNTH_DIR)/raw
LP_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_SYNTH_RUN := mkdir -p $(LP_RAW_DIR) && \
  sed 's|.*/rtl/clock_mux.sv$$|tools/clock_mux_synthesis.sv|' $(LP_DIR)/rtl.f > $(LP_RAW_DIR)/rtl.f && \
  env BBM_TOP=$(TOP) BBM_OUT=$(LP_RAW_DIR) BBM_FILES=$(LP_RAW_DIR)/rtl.f BBM_SDC=$(FUNC_SDC) \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth_lp.tcl && \
  python3 tools/restore_clock_mux.py $(LP_RAW_DIR)/$(TOP).v $(LP_NETLIST)

lp-synth: $(LP_NETLIST)

$(LP_NETLIST): $(LP_DESIGN) FORCE
	$(call stage,$(LP_SYNTH_DIR),$(LP_DESIGN) $(LP_RTL) $(FUNC_SDC) tools/synth_lp.tcl tools/clock_mux_synthesis.sv tools/restore_clock_mux.py tools/tools.mk,$(LP_NETLIST),$(LP_SYNTH_RUN))
