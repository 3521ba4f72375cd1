# Hand-off views of release 1.3, the chip with ECO 2, beside those of 1.0, 1.1 and 1.2
ECO2_H_HANDOFF_DIR := $(BUILD)/handoff_1.3
ECO2_H_VIEWS_DIR := $(ECO2_LAYOUT_DIR)/views
ECO2_H_LAYOUT_VIEWS := $(addprefix $(ECO2_H_HANDOFF_DIR)/$(TOP),.v _power.v _func.sdc _shift.sdc _bondpads.csv .lef)
ECO2_H_VIEW_INPUTS := $(ECO2_FINAL_DB) $(FUNC_SDC) flow/views.tcl $(BACKEND_SHARED)
ECO2_H_LAYOUT_VIEWS_RUN := env BBM_VIEW=layout BBM_IN=$(ECO2_FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_HANDOFF=$(ECO2_H_HANDOFF_DIR) BBM_OUT=$(ECO2_H_VIEWS_DIR)/layout BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl
eco2_liberty = $(ECO2_H_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).lib
eco2_spef = $(ECO2_H_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).spef
eco2_corner_run = env BBM_VIEW=$(1) BBM_IN=$(ECO2_FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SPEF=$(ECO2_EXTRACT_DIR)/$(1).spef \
  BBM_LIBERTY=$(call eco2_liberty,$(1)) BBM_SPEF_OUT=$(call eco2_spef,$(1)) \
  BBM_HANDOFF=$(ECO2_H_HANDOFF_DIR) BBM_OUT=$(ECO2_H_VIEWS_DIR)/$(1) BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl
ECO2_H_HANDOFF_GDS := $(ECO2_H_HANDOFF_DIR)/$(TOP).gds
ECO2_H_HANDOFF_VIEWS := $(ECO2_H_HANDOFF_GDS) $(ECO2_H_LAYOUT_VIEWS) \
  $(foreach corner,$(VIEW_CORNERS),$(call eco2_liberty,$(corner)) $(call eco2_spef,$(corner)))
ECO2_H_HANDOFF_RUN := cp $(ECO2_GDS) $(ECO2_H_HANDOFF_GDS) && \
  for view in $(ECO2_H_HANDOFF_VIEWS); do \
    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
  done && \
  ( cd $(ECO2_H_HANDOFF_DIR) && for view in $(notdir $(ECO2_H_HANDOFF_VIEWS)); do \
    printf "%12d  %s  %s\n" $$(stat -c %s $$view) $$(sha256sum $$view | cut -d" " -f1) $$view; \
  done ) > $(ECO2_H_HANDOFF_DIR)/manifest.txt && \
  cat $(ECO2_H_HANDOFF_DIR)/manifest.txt

ECO2_H_VIEW_CORNER_TARGETS := $(VIEW_CORNERS:%=eco2-views-%)

.PHONY: eco2-views eco2-views-layout $(ECO2_H_VIEW_CORNER_TARGETS) eco2-handoff eco2-handoff-check eco2-handoff-check-bad

eco2-views: eco2-views-layout $(ECO2_H_VIEW_CORNER_TARGETS)

eco2-views-layout: $(ECO2_FINAL_DB)
	$(call stage,$(ECO2_H_VIEWS_DIR)/layout,$(ECO2_H_VIEW_INPUTS) $(SHIFT_SDC),$(ECO2_H_LAYOUT_VIEWS),$(ECO2_H_LAYOUT_VIEWS_RUN))

$(ECO2_H_VIEW_CORNER_TARGETS): eco2-views-%: $(ECO2_FINAL_DB) eco2-extract
	$(call stage,$(ECO2_H_VIEWS_DIR)/$*,$(ECO2_H_VIEW_INPUTS) $(ECO2_EXTRACT_DIR)/$*.spef,$(call eco2_liberty,$*) $(call eco2_spef,$*),$(call eco2_corner_run,$*))

eco2-handoff: eco2-views $(ECO2_GDS) eco2-power-table masks-changes
	$(call stage,$(ECO2_H_VIEWS_DIR)/handoff,$(ECO2_GDS) $(filter-out $(ECO2_H_HANDOFF_GDS),$(ECO2_H_HANDOFF_VIEWS)),$(ECO2_H_HANDOFF_VIEWS) $(ECO2_H_HANDOFF_DIR)/manifest.txt,$(ECO2_H_HANDOFF_RUN))
	@mkdir -p $(ECO2_H_HANDOFF_DIR)
	cp $(ECO2_LAYOUT_DIR)/power_table/power_table.rst $(ECO2_H_HANDOFF_DIR)/power.rst
	cp $(MASKS_OUT)/masks.txt $(ECO2_H_HANDOFF_DIR)/masks.txt
	cp $(MASKS_OUT)/changes.md $(ECO2_H_HANDOFF_DIR)/changes.md

# The sign-off Liberty gives sign-off's slacks to 5 ps. The kit's later Liberty is held to the
# tolerance of 1.2, whose recovery after routing the base repeats.
ECO2_H_HANDOFF_TOLERANCE_NS := 0.080

eco2-handoff-check:
	$(MAKE) handoff-check ECO1_SUBMAKE=1 HANDOFF_DIR=$(ECO2_H_HANDOFF_DIR) HANDOFF_REFERENCE=$(ECO2_SIGNOFF_REPORT) \
	  HANDOFF_CHECK_DIR=$(BUILD)/check/handoff_1.3 HANDOFF_TOLERANCE_NS=$(ECO2_H_HANDOFF_TOLERANCE_NS)

eco2-handoff-check-bad:
	$(MAKE) handoff-check-bad ECO1_SUBMAKE=1 HANDOFF_DIR=$(ECO2_H_HANDOFF_DIR) HANDOFF_REFERENCE=$(ECO2_SIGNOFF_REPORT) \
	  HANDOFF_CHECK_DIR=$(BUILD)/check/handoff_1.3 HANDOFF_TOLERANCE_NS=$(ECO2_H_HANDOFF_TOLERANCE_NS)

# Views of every release
handoff: eco2-handoff
ifndef ECO1_SUBMAKE
handoff-check: eco2-handoff-check
handoff-check-bad: eco2-handoff-check-bad
endif

# Power of the ECO chip against the base, from the sign-off runs
.PHONY: eco2-power-table

eco2-power-table:
	python3 flow/power_table.py $(BUILD)/signoff/bbm_chip_sp/power/instances.tsv $(SP_FINAL_NETLIST) \
	  --after $(BUILD)/signoff/bbm_chip_eco2/power/instances.tsv $(ECO2_FINAL_NETLIST) --out $(ECO2_LAYOUT_DIR)/power_table
