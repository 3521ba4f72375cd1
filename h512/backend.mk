# Release 3.0 layout after placement

# Scripts of 2.0 that the derivative runs changed
# h512/derive_backend.py copies them into the folder backend/ of the derivative's script tree and
# edits the copies there.
H512_BACKEND_SCRIPTS := $(H512_SCRIPTS)/backend
H512_BACKEND_DERIVED := $(H512_DERIVED) h512/derive_backend.py
H512_BACKEND_SHARED := $(LP_BACKEND_SHARED) $(H512_BACKEND_DERIVED) g110/stream_clock.tcl

.PHONY: h512-backend-scripts h512-center h512-spares h512-cts h512-post-cts h512-leaf h512-route h512-recover h512-capture-hold \
  h512-final h512-extract h512-gds h512-backend

h512-backend-scripts: $(H512_BACKEND_SCRIPTS)/stamp

$(H512_BACKEND_SCRIPTS)/stamp: $(H512_SCRIPTS)/stamp FORCE
	$(call stage,$(H512_DIR)/backend_stamp,$(H512_SCRIPT_SOURCES) h512/derive_backend.py,$(H512_BACKEND_SCRIPTS)/stamp,python3 h512/derive_backend.py $(H512_SCRIPTS) && touch $(H512_BACKEND_SCRIPTS)/stamp)

# Forwarded clock moved to the middle of the stream window, as for 2.0
H512_CENTER_DIR := $(H512_DIR)/center
H512_CENTER_DB := $(H512_CENTER_DIR)/center.odb

h512-center: $(H512_CENTER_DB)

$(H512_CENTER_DB): $(H512_PLACE_DB) $(H512_BACKEND_SCRIPTS)/stamp FORCE
	$(call stage,$(H512_CENTER_DIR),$(H512_PLACE_DB) g110/stream_center.tcl $(FLOW_SHARED) $(H512_BACKEND_DERIVED) tools/tools.mk,$(H512_CENTER_DB) $(H512_CENTER_DIR)/center.def,env BBM_IN=$(H512_PLACE_DB) BBM_OUT=$(H512_CENTER_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/g110/stream_center.tcl)

# Spare islands, each spare flip-flop a sink of its branch near its island
H512_SPARES_DIR := $(H512_DIR)/spares
H512_SPARES_DB := $(H512_SPARES_DIR)/spares.odb

h512-spares: $(H512_SPARES_DB)

$(H512_SPARES_DB): $(H512_CENTER_DB) FORCE
	$(call stage,$(H512_SPARES_DIR),$(H512_CENTER_DB) g110/spares.tcl sp/settings.tcl $(SP_SHARED) $(H512_BACKEND_DERIVED) tools/tools.mk,$(H512_SPARES_DB) $(H512_SPARES_DIR)/spares.def $(H512_SPARES_DIR)/cells.tsv $(H512_SPARES_DIR)/islands.tsv,env BBM_IN=$(H512_CENTER_DB) BBM_OUT=$(H512_SPARES_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_BACKEND_SCRIPTS)/spares.tcl)

# Leaf gates, the trunk, the regional trees and timing repair, as for 2.0
H512_CTS_DIR := $(H512_DIR)/cts
H512_CTS_DB := $(H512_CTS_DIR)/cts.odb

h512-cts: $(H512_CTS_DB)

$(H512_CTS_DB): $(H512_SPARES_DB) FORCE
	$(call stage,$(H512_CTS_DIR),$(H512_SPARES_DB) $(H512_SDC) $(SHIFT_SDC) lp/cts.tcl $(H512_BACKEND_SHARED),$(H512_CTS_DB) $(H512_CTS_DIR)/cts.def,env BBM_IN=$(H512_SPARES_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(H512_CTS_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_BACKEND_SCRIPTS)/cts.tcl)

# Scan enable splits and the test clock selects, as for 2.0
H512_POST_CTS_DIR := $(H512_DIR)/post_cts
H512_POST_CTS_DB := $(H512_POST_CTS_DIR)/post_cts.odb

h512-post-cts: $(H512_POST_CTS_DB)

$(H512_POST_CTS_DB): $(H512_CTS_DB) FORCE
	$(call stage,$(H512_POST_CTS_DIR),$(H512_CTS_DB) $(H512_SDC) sp/post_cts.tcl $(SP_SHARED) $(H512_BACKEND_SHARED),$(H512_POST_CTS_DB) $(H512_POST_CTS_DIR)/post_cts.def,env BBM_IN=$(H512_CTS_DB) BBM_SDC=$(H512_SDC) BBM_OUT=$(H512_POST_CTS_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/sp/post_cts.tcl)

# Leaf buffers with far sinks sized up, as for 2.0
H512_LEAF_DIR := $(H512_DIR)/leaf
H512_LEAF_DB := $(H512_LEAF_DIR)/leaf.odb

h512-leaf: $(H512_LEAF_DB)

$(H512_LEAF_DB): $(H512_POST_CTS_DB) FORCE
	$(call stage,$(H512_LEAF_DIR),$(H512_POST_CTS_DB) g110/leaf_reach.tcl $(H512_BACKEND_SHARED),$(H512_LEAF_DB) $(H512_LEAF_DIR)/leaf.def,env BBM_IN=$(H512_POST_CTS_DB) BBM_OUT=$(H512_LEAF_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/g110/leaf_reach.tcl)

# Global route, repair and detailed route, as for 2.0
# The stage writes the global route as groute.odb and stops there unless it has no overflow and
# its timing is nearly met.
H512_ROUTE_DIR := $(H512_DIR)/route
H512_ROUTE_DB := $(H512_ROUTE_DIR)/route.odb

h512-route: $(H512_ROUTE_DB)

$(H512_ROUTE_DB): $(H512_LEAF_DB) FORCE
	$(call stage,$(H512_ROUTE_DIR),$(H512_LEAF_DB) $(H512_SDC) $(SHIFT_SDC) flow/route.tcl $(H512_BACKEND_SHARED),$(H512_ROUTE_DB) $(H512_ROUTE_DIR)/route.def,env BBM_IN=$(H512_LEAF_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(H512_ROUTE_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/flow/route.tcl)

# Power recovery, as for 2.0
H512_RECOVER_DIR := $(H512_DIR)/recover
H512_RECOVER_DB := $(H512_RECOVER_DIR)/recover.odb

h512-recover: $(H512_RECOVER_DB)

$(H512_RECOVER_DB): $(H512_ROUTE_DB) FORCE
	$(call stage,$(H512_RECOVER_DIR),$(H512_ROUTE_DB) $(H512_SDC) $(SHIFT_SDC) lp/recover.tcl $(H512_BACKEND_SHARED),$(H512_RECOVER_DB) $(H512_RECOVER_DIR)/recover.def,env BBM_IN=$(H512_ROUTE_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(H512_RECOVER_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/lp/recover.tcl)

# Capture hold on the routed chip
# The stages before time func and shift alone, so hold of the capture mode is mended here, with a
# share kept for the fill's coupling.
H512_HOLD_DIR := $(H512_DIR)/capture_hold
H512_HOLD_DB := $(H512_HOLD_DIR)/capture_hold.odb

h512-capture-hold: $(H512_HOLD_DB)

$(H512_HOLD_DB): $(H512_RECOVER_DB) FORCE
	$(call stage,$(H512_HOLD_DIR),$(H512_RECOVER_DB) $(H512_SDC) $(SHIFT_SDC) constraints/h512_capture.sdc h512/capture_hold.tcl $(H512_BACKEND_SHARED),$(H512_HOLD_DB) $(H512_HOLD_DIR)/capture_hold.def,env BBM_IN=$(H512_RECOVER_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_CAPTURE_SDC=constraints/h512_capture.sdc BBM_OUT=$(H512_HOLD_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/h512/capture_hold.tcl)

# Fill cells, checks and the views that sign-off reads, as for 2.0
H512_FINAL_DIR := $(H512_DIR)/final
H512_FINAL_DB := $(H512_FINAL_DIR)/final.odb
H512_FINAL_DEF := $(H512_FINAL_DIR)/$(TOP).def
H512_FINAL_NETLIST := $(H512_FINAL_DIR)/$(TOP).v

h512-final: $(H512_FINAL_DB)

$(H512_FINAL_DB): $(H512_HOLD_DB) FORCE
	$(call stage,$(H512_FINAL_DIR),$(H512_HOLD_DB) $(H512_SDC) $(SHIFT_SDC) flow/final.tcl $(H512_BACKEND_SHARED),$(H512_FINAL_DB) $(H512_FINAL_DEF) $(H512_FINAL_NETLIST),env BBM_IN=$(H512_HOLD_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(H512_FINAL_DIR) BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_SCRIPTS)/flow/final.tcl)

# Parasitics of every corner
H512_EXTRACT_DIR := $(H512_DIR)/extract

h512-extract: $(H512_EXTRACT_DIR)/typ.spef

$(H512_EXTRACT_DIR)/typ.spef: $(H512_FINAL_DB) FORCE
	$(call stage,$(H512_EXTRACT_DIR),$(H512_FINAL_DEF) $(H512_FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk,$(addprefix $(H512_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),env BBM_DEF=$(H512_FINAL_DEF) BBM_VIEWS=$(H512_FINAL_DIR)/views.txt BBM_OUT=$(H512_EXTRACT_DIR) $(EXTRACT) flow/extract.tcl)

# Stream, seal ring and fill on the derivative's die, as for 2.0
H512_GDS_DIR := $(H512_DIR)/gds
H512_MERGED_GDS := $(H512_GDS_DIR)/$(TOP).gds
H512_GDS := $(H512_FINAL_DIR)/$(TOP).gds
H512_SEAL_FILL_DIR := $(H512_DIR)/fill

$(H512_MERGED_GDS): $(H512_FINAL_DB) FORCE
	$(call stage,$(H512_GDS_DIR),$(H512_FINAL_DEF) $(H512_FINAL_DIR)/views.txt flow/gds.py,$(H512_MERGED_GDS),env BBM_DEF=$(H512_FINAL_DEF) BBM_GDS=$(H512_MERGED_GDS) $(GDS_PYTHON) flow/gds.py)

h512-gds: $(H512_GDS)

$(H512_GDS): $(H512_MERGED_GDS) FORCE
	$(call stage,$(H512_SEAL_FILL_DIR),$(H512_MERGED_GDS) $(H512_FINAL_DEF) flow/fill.py flow/density.py $(H512_DERIVED) $(SEAL_FILL_KIT),$(H512_GDS) $(H512_SEAL_FILL_DIR)/density.txt,env BBM_IN=$(H512_MERGED_GDS) BBM_DEF=$(H512_FINAL_DEF) BBM_GDS=$(H512_GDS) BBM_OUT=$(H512_SEAL_FILL_DIR) BBM_THREADS=$(THREADS) $(GDS_PYTHON) $(H512_SCRIPTS)/flow/fill.py)

h512-backend: $(H512_GDS) $(H512_EXTRACT_DIR)/typ.spef

# Clock report at every corner, of the tree on estimates or of the final layout
# H512_CLOCK_STAGE names the stage, cts or final.
H512_CLOCK_STAGE ?= final
H512_CLOCK_DB := $(H512_DIR)/$(H512_CLOCK_STAGE)/$(H512_CLOCK_STAGE).odb
H512_CLOCK_DIR := $(H512_DIR)/clock/$(H512_CLOCK_STAGE)
H512_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(addprefix $(H512_CLOCK_DIR)/clock_$(corner),.txt .json))
H512_CLOCK_RUN := for corner in $(CLOCK_CORNERS); do \
  env BBM_IN=$(H512_CLOCK_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(H512_CLOCK_DIR) BBM_CORNER=$$corner \
  BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_BACKEND_SCRIPTS)/leaf_clock_report.tcl || exit 1; done

.PHONY: h512-clock-report h512-check-clock

h512-clock-report: $(H512_BACKEND_SCRIPTS)/stamp
	@test -f $(H512_CLOCK_DB) || { echo "h512-clock-report: $(H512_CLOCK_DB) does not exist, run make h512-$(H512_CLOCK_STAGE)"; exit 1; }
	$(call stage,$(H512_CLOCK_DIR),$(H512_CLOCK_DB) $(H512_SDC) $(SHIFT_SDC) flow/clock_report.tcl lp/clock_report.tcl $(H512_BACKEND_SHARED),$(H512_CLOCK_REPORTS),$(H512_CLOCK_RUN))

# Clock targets at slow, over the fourteen macros and their 22 clock pins
h512-check-clock: h512-clock-report
	python3 $(H512_BACKEND_SCRIPTS)/check_leaf_clock.py $(H512_CLOCK_DIR)

# Copies of the reports that the clock check must refuse, each for its own reason
# The cases of release 1.2 come first, then one with a macro clock pin off the tree.
H512_CLOCK_BAD_DIR := $(H512_DIR)/clock/bad

.PHONY: h512-check-clock-bad

h512-check-clock-bad: h512-clock-report
	rm -rf $(H512_CLOCK_BAD_DIR)
	python3 tests/cases/clock_lp/make_bad.py $(H512_CLOCK_DIR) $(H512_CLOCK_BAD_DIR)
	python3 h512/clock_bad.py $(H512_CLOCK_DIR) $(H512_CLOCK_BAD_DIR)
	@for case in $$(cat $(H512_CLOCK_BAD_DIR)/cases.txt); do \
	  reason=$$(cat $(H512_CLOCK_BAD_DIR)/$$case/reason.txt); \
	  if python3 $(H512_BACKEND_SCRIPTS)/check_leaf_clock.py $(H512_CLOCK_BAD_DIR)/$$case > $(H512_CLOCK_BAD_DIR)/$$case.log 2>&1; then \
	    echo "h512-check-clock-bad: $$case passed, see $(H512_CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -qF -- "FAIL $$reason" $(H512_CLOCK_BAD_DIR)/$$case.log || ! grep -q "FAIL 1 problems" $(H512_CLOCK_BAD_DIR)/$$case.log; then \
	    echo "h512-check-clock-bad: $$case did not fail on '$$reason' alone, see $(H512_CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "h512-check-clock-bad: $$case fails as it must: $$(grep -m 1 -F -- "FAIL $$reason" $(H512_CLOCK_BAD_DIR)/$$case.log)"; \
	  fi; \
	done

# Pictures of the final layout: the die, and the south supply pads with the fingers that link them
# to the core ring
.PHONY: h512-final-picture

h512-final-picture: $(H512_FINAL_DB)
	env BBM_DEF=$(H512_FINAL_DEF) BBM_PICTURE=$(H512_FINAL_DIR)/final.png BBM_RESOLUTION=2.0 $(VIEW) flow/picture.tcl
	env BBM_DEF=$(H512_FINAL_DEF) BBM_PICTURE=$(H512_FINAL_DIR)/links.png BBM_RESOLUTION=0.4 BBM_SUPPLY=1 \
	  BBM_AREA="1100 240 1520 400" $(VIEW) flow/picture.tcl

# Slack and electrical checks of sign-off on the final layout
.PHONY: h512-signoff-try

h512-signoff-try: $(H512_FINAL_DB)
	@test -f $(H512_CONFIG) || { echo "h512-signoff-try: $(H512_CONFIG) does not exist yet"; exit 1; }
	signoff run $(H512_CONFIG) --only slack,electrical -j $(THREADS) --out $(H512_DIR)/signoff_try
