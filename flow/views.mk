# Hand-off views of the chip
# Included after flow/backend.mk, whose final stage and layout stream it reads.

HANDOFF_DIR := $(BUILD)/handoff
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_INPUTS := $(FINAL_DB) $(FUNC_SDC) flow/views.tcl $(BACKEND_SHARED)

.PHONY: views handoff views-layout $(VIEW_CORNERS:%=views-%) clean-views

views: views-layout $(VIEW_CORNERS:%=views-%)

# Netlists, constraints, bond pads and abstract
LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.v _power.v _func.sdc _shift.sdc _bondpads.csv .lef)
LAYOUT_VIEWS_RUN := env BBM_VIEW=layout BBM_IN=$(FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_HANDOFF=$(HANDOFF_DIR) BBM_OUT=$(VIEWS_DIR)/layout BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl

views-layout: $(FINAL_DB)
	$(call stage,$(VIEWS_DIR)/layout,$(VIEW_INPUTS) $(SHIFT_SDC),$(LAYOUT_VIEWS),$(LAYOUT_VIEWS_RUN))

# Timing model and parasitics of each corner
# Each corner gets a session of its own, because with several corners loaded every model would take
# the clock-to-output delays of the slow one.
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C
CORNER_SPEF_slow := $(EXTRACT_DIR)/slow.spef
CORNER_SPEF_typ := $(EXTRACT_DIR)/typ.spef
CORNER_SPEF_fast := $(EXTRACT_DIR)/fast.spef

corner_liberty = $(HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).lib
corner_spef = $(HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).spef
corner_run = env BBM_VIEW=$(1) BBM_IN=$(FINAL_DB) BBM_SDC=$(FUNC_SDC) BBM_SPEF=$(CORNER_SPEF_$(1)) \
  BBM_LIBERTY=$(call corner_liberty,$(1)) BBM_SPEF_OUT=$(call corner_spef,$(1)) \
  BBM_HANDOFF=$(HANDOFF_DIR) BBM_OUT=$(VIEWS_DIR)/$(1) BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl

$(VIEW_CORNERS:%=views-%): views-%: $(FINAL_DB) extract
	$(call stage,$(VIEWS_DIR)/$*,$(VIEW_INPUTS) $(CORNER_SPEF_$*),$(call corner_liberty,$*) $(call corner_spef,$*),$(call corner_run,$*))

# Layout stream and list of the views
HANDOFF_GDS := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_VIEWS := $(HANDOFF_GDS) $(LAYOUT_VIEWS) \
  $(foreach corner,$(VIEW_CORNERS),$(call corner_liberty,$(corner)) $(call corner_spef,$(corner)))
HANDOFF_LIST := $(HANDOFF_DIR)/manifest.txt
HANDOFF_RUN := cp $(GDS) $(HANDOFF_GDS) && \
  for view in $(HANDOFF_VIEWS); do \
    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
  done && \
  ( cd $(HANDOFF_DIR) && for view in $(notdir $(HANDOFF_VIEWS)); do \
    printf "%12d  %s  %s\n" $$(stat -c %s $$view) $$(sha256sum $$view | cut -d" " -f1) $$view; \
  done ) > $(HANDOFF_LIST) && \
  cat $(HANDOFF_LIST)

handoff: views $(GDS)
	$(call stage,$(VIEWS_DIR)/handoff,$(GDS) $(filter-out $(HANDOFF_GDS),$(HANDOFF_VIEWS)),$(HANDOFF_VIEWS) $(HANDOFF_LIST),$(HANDOFF_RUN))

clean: clean-views

clean-views:
	rm -rf $(HANDOFF_DIR) $(VIEWS_DIR)
