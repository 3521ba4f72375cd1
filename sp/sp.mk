# Release 1.3 base: release 1.2 laid out anew with spare-cell islands
# The synthesis, floorplan and placement of release 1.2 are taken as they are. The islands go in
# after its global placement, and the clock tree, routing, recovery and the final stages are run
# anew with the scripts of release 1.2, with one stage of its own after the tree.

SP_DIR := $(BUILD)/sp
SP_CONFIG := signoff/bbm_chip_sp.toml
SP_SHARED := flow/common.tcl flow/settings.tcl lp/settings.tcl sp/settings.tcl

.PHONY: sp-spares sp-cts sp-route sp-recover sp-final sp-extract sp-gds sp

# Spare islands on the placed design
SP_SPARES_DIR := $(SP_DIR)/spares
SP_SPARES_DB := $(SP_SPARES_DIR)/spares.odb
SP_SPARES_RUN := env BBM_IN=$(LP_PLACE_DB) BBM_OUT=$(SP_SPARES_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit sp/spares.tcl

sp-spares: $(SP_SPARES_DB)

$(SP_SPARES_DB): $(LP_PLACE_DB) FORCE
	$(call stage,$(SP_SPARES_DIR),$(LP_PLACE_DB) sp/spares.tcl $(SP_SHARED) tools/tools.mk,$(SP_SPARES_DB) $(SP_SPARES_DIR)/spares.def $(SP_SPARES_DIR)/cells.tsv $(SP_SPARES_DIR)/islands.tsv,$(SP_SPARES_RUN))

# Leaf gates, clock trees and timing repair, as for 1.2
SP_CTS_DIR := $(SP_DIR)/cts
SP_CTS_DB := $(SP_CTS_DIR)/cts.odb
SP_CTS_RUN := env BBM_IN=$(SP_SPARES_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(SP_CTS_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit lp/cts.tcl

sp-cts: $(SP_CTS_DB)

$(SP_CTS_DB): $(SP_SPARES_DB) FORCE
	$(call stage,$(SP_CTS_DIR),$(SP_SPARES_DB) $(FUNC_SDC) $(SHIFT_SDC) lp/cts.tcl $(LP_BACKEND_SHARED),$(SP_CTS_DB) $(SP_CTS_DIR)/cts.def,$(SP_CTS_RUN))

# Spare flip-flops on their branches, scan enable nets over the fanout of the tree, and the test
# clock selects on the test_mode net
SP_POST_CTS_DIR := $(SP_DIR)/post_cts
SP_POST_CTS_DB := $(SP_POST_CTS_DIR)/post_cts.odb
SP_POST_CTS_RUN := env BBM_IN=$(SP_CTS_DB) BBM_SDC=$(FUNC_SDC) BBM_SPARES=$(SP_SPARES_DIR) BBM_OUT=$(SP_POST_CTS_DIR) BBM_THREADS=$(THREADS) \
  $(PNR) -exit sp/post_cts.tcl

.PHONY: sp-post-cts

sp-post-cts: $(SP_POST_CTS_DB)

$(SP_POST_CTS_DB): $(SP_CTS_DB) FORCE
	$(call stage,$(SP_POST_CTS_DIR),$(SP_CTS_DB) $(FUNC_SDC) $(SP_SPARES_DIR)/islands.tsv sp/post_cts.tcl $(SP_SHARED) tools/tools.mk,$(SP_POST_CTS_DB) $(SP_POST_CTS_DIR)/post_cts.def $(SP_POST_CTS_DIR)/spare_clocks.tsv,$(SP_POST_CTS_RUN))

# Routing, as for 1.0
SP_ROUTE_DIR := $(SP_DIR)/route
SP_ROUTE_DB := $(SP_ROUTE_DIR)/route.odb
SP_ROUTE_RUN := env BBM_IN=$(SP_POST_CTS_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(SP_ROUTE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/route.tcl

sp-route: $(SP_ROUTE_DB)

$(SP_ROUTE_DB): $(SP_POST_CTS_DB) FORCE
	$(call stage,$(SP_ROUTE_DIR),$(SP_POST_CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(BACKEND_SHARED),$(SP_ROUTE_DB) $(SP_ROUTE_DIR)/route.def,$(SP_ROUTE_RUN))

# Power recovery, as for 1.2
SP_RECOVER_DIR := $(SP_DIR)/recover
SP_RECOVER_DB := $(SP_RECOVER_DIR)/recover.odb
SP_RECOVER_RUN := env BBM_IN=$(SP_ROUTE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(SP_RECOVER_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit lp/recover.tcl

sp-recover: $(SP_RECOVER_DB)

$(SP_RECOVER_DB): $(SP_ROUTE_DB) FORCE
	$(call stage,$(SP_RECOVER_DIR),$(SP_ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) lp/recover.tcl $(BACKEND_SHARED),$(SP_RECOVER_DB) $(SP_RECOVER_DIR)/recover.def,$(SP_RECOVER_RUN))

# Fill cells, checks and the views that sign-off reads, as for 1.0
SP_FINAL_DIR := $(SP_DIR)/final
SP_FINAL_DB := $(SP_FINAL_DIR)/final.odb
SP_FINAL_DEF := $(SP_FINAL_DIR)/$(TOP).def
SP_FINAL_NETLIST := $(SP_FINAL_DIR)/$(TOP).v
SP_FINAL_RUN := env BBM_IN=$(SP_RECOVER_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(SP_FINAL_DIR) \
  BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit flow/final.tcl

sp-final: $(SP_FINAL_DB)

$(SP_FINAL_DB): $(SP_RECOVER_DB) FORCE
	$(call stage,$(SP_FINAL_DIR),$(SP_RECOVER_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/final.tcl $(BACKEND_SHARED),$(SP_FINAL_DB) $(SP_FINAL_DEF) $(SP_FINAL_NETLIST),$(SP_FINAL_RUN))

# Parasitics of every corner
SP_EXTRACT_DIR := $(SP_DIR)/extract
SP_EXTRACT_RUN := env BBM_DEF=$(SP_FINAL_DEF) BBM_VIEWS=$(SP_FINAL_DIR)/views.txt BBM_OUT=$(SP_EXTRACT_DIR) $(EXTRACT) flow/extract.tcl

sp-extract: $(SP_EXTRACT_DIR)/typ.spef

$(SP_EXTRACT_DIR)/typ.spef: $(SP_FINAL_DB) FORCE
	$(call stage,$(SP_EXTRACT_DIR),$(SP_FINAL_DEF) $(SP_FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk,$(addprefix $(SP_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),$(SP_EXTRACT_RUN))

# Stream, seal ring and fill, as for 1.0
SP_GDS_DIR := $(SP_DIR)/gds
SP_MERGED_GDS := $(SP_GDS_DIR)/$(TOP).gds
SP_GDS := $(SP_FINAL_DIR)/$(TOP).gds
SP_SEAL_FILL_DIR := $(SP_DIR)/fill
SP_GDS_RUN := env BBM_DEF=$(SP_FINAL_DEF) BBM_GDS=$(SP_MERGED_GDS) $(GDS_PYTHON) flow/gds.py
SP_FILL_RUN := env BBM_IN=$(SP_MERGED_GDS) BBM_DEF=$(SP_FINAL_DEF) BBM_GDS=$(SP_GDS) BBM_OUT=$(SP_SEAL_FILL_DIR) \
  BBM_THREADS=$(THREADS) $(GDS_PYTHON) flow/fill.py

$(SP_MERGED_GDS): $(SP_FINAL_DB) FORCE
	$(call stage,$(SP_GDS_DIR),$(SP_FINAL_DEF) $(SP_FINAL_DIR)/views.txt flow/gds.py,$(SP_MERGED_GDS),$(SP_GDS_RUN))

sp-gds: $(SP_GDS)

$(SP_GDS): $(SP_MERGED_GDS) FORCE
	$(call stage,$(SP_SEAL_FILL_DIR),$(SP_MERGED_GDS) $(SP_FINAL_DEF) flow/fill.py flow/density.py $(SEAL_FILL_KIT),$(SP_GDS) $(SP_SEAL_FILL_DIR)/density.txt,$(SP_FILL_RUN))

sp: $(SP_GDS) $(SP_EXTRACT_DIR)/typ.spef
