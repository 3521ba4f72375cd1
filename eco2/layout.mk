# Release 1.3: ECO 2 in metal on the routed, filled base
# The patched RTL is synthesized as release 1.2 was, for the proofs. The layout stage binds the
# patch to spare cells of the base and routes only the nets that it changes, so the cells, the
# base layers and the layers above the ECO's routing stay as in the base.

ECO2_LAYOUT_DIR := $(BUILD)/eco2
ECO2_LAYOUT_DESIGN := $(ECO2_LAYOUT_DIR)/design.json
ECO2_LAYOUT_RTL = $(shell cat $(ECO2_LAYOUT_DIR)/rtl.f)

# Synthesis of the patched RTL, as for 1.2
ECO2_SYNTH_DIR := $(ECO2_LAYOUT_DIR)/synth
ECO2_RAW_DIR := $(ECO2_SYNTH_DIR)/raw
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SYNTH_RUN := mkdir -p $(ECO2_RAW_DIR) && \
  python3 tools/synthesis_view.py prepare $(ECO2_LAYOUT_DIR)/rtl.f $(FUNC_SDC) $(ECO2_RAW_DIR) && \
  env BBM_TOP=$(TOP) BBM_OUT=$(ECO2_RAW_DIR) BBM_FILES=$(ECO2_RAW_DIR)/rtl.f BBM_SDC=$(ECO2_RAW_DIR)/func.sdc \
  BBM_THREADS=$(THREADS) BBM_LIBS="$(SLOW_LIBS)" BBM_LEFS="$(KIT_LEFS)" $(SYNTH) tools/synth_lp.tcl && \
  python3 tools/synthesis_view.py restore $(ECO2_RAW_DIR)/$(TOP).v $(ECO2_NETLIST)

.PHONY: eco2-synth eco2-route eco2-final eco2-extract eco2-gds eco2

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): eco2-src FORCE
	$(call stage,$(ECO2_SYNTH_DIR),$(ECO2_LAYOUT_DESIGN) $(ECO2_LAYOUT_RTL) $(FUNC_SDC) tools/synth_lp.tcl tools/clock_mux_synthesis.sv tools/synthesis_view.py tools/tools.mk,$(ECO2_NETLIST),$(ECO2_SYNTH_RUN))

# Patch on spares and routing of the changed nets, spliced into the base's DEF
ECO2_ROUTE_DIR := $(ECO2_LAYOUT_DIR)/route
ECO2_ROUTE_DB := $(ECO2_ROUTE_DIR)/route.odb
ECO2_ROUTE_RUN := env BBM_DEF=$(SP_FINAL_DEF) BBM_SPARES=$(SP_SPARES_DIR) BBM_OUT=$(ECO2_ROUTE_DIR) \
  BBM_THREADS=$(THREADS) $(PNR) -exit eco2/eco2.tcl && \
  python3 eco2/splice.py $(SP_FINAL_DEF) $(ECO2_ROUTE_DIR)/scratch.def $(ECO2_ROUTE_DIR)/changed_nets.txt \
    $(ECO2_ROUTE_DIR)/$(TOP).def && \
  env BBM_DEF=$(ECO2_ROUTE_DIR)/$(TOP).def BBM_OUT=$(ECO2_ROUTE_DIR) BBM_THREADS=$(THREADS) $(PNR) -exit eco2/load.tcl

eco2-route: $(ECO2_ROUTE_DB)

$(ECO2_ROUTE_DB): $(SP_FINAL_DB) FORCE
	$(call stage,$(ECO2_ROUTE_DIR),$(SP_FINAL_DEF) $(SP_SPARES_DIR)/cells.tsv $(SP_SPARES_DIR)/islands.tsv eco2/eco2.tcl eco2/splice.py eco2/load.tcl $(SP_SHARED) tools/tools.mk,$(ECO2_ROUTE_DB) $(ECO2_ROUTE_DIR)/patch.tsv $(ECO2_ROUTE_DIR)/changed_nets.txt,$(ECO2_ROUTE_RUN))

# Checks and the views that sign-off reads, as for 1.0
# The rows are full of fill cells already, so the fill step of this stage adds none.
ECO2_FINAL_DIR := $(ECO2_LAYOUT_DIR)/final
ECO2_FINAL_DB := $(ECO2_FINAL_DIR)/final.odb
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/$(TOP).def
ECO2_FINAL_NETLIST := $(ECO2_FINAL_DIR)/$(TOP).v
ECO2_FINAL_RUN := env BBM_IN=$(ECO2_ROUTE_DB) BBM_SDC=$(FUNC_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(ECO2_FINAL_DIR) \
  BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit flow/final.tcl

eco2-final: $(ECO2_FINAL_DB)

$(ECO2_FINAL_DB): $(ECO2_ROUTE_DB) FORCE
	$(call stage,$(ECO2_FINAL_DIR),$(ECO2_ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/final.tcl $(BACKEND_SHARED),$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST),$(ECO2_FINAL_RUN))

# Parasitics of every corner
ECO2_EXTRACT_DIR := $(ECO2_LAYOUT_DIR)/extract
ECO2_EXTRACT_RUN := env BBM_DEF=$(ECO2_FINAL_DEF) BBM_VIEWS=$(ECO2_FINAL_DIR)/views.txt BBM_OUT=$(ECO2_EXTRACT_DIR) $(EXTRACT) flow/extract.tcl

eco2-extract: $(ECO2_EXTRACT_DIR)/typ.spef

$(ECO2_EXTRACT_DIR)/typ.spef: $(ECO2_FINAL_DB) FORCE
	$(call stage,$(ECO2_EXTRACT_DIR),$(ECO2_FINAL_DEF) $(ECO2_FINAL_DIR)/views.txt flow/extract.tcl tools/tools.mk,$(addprefix $(ECO2_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),$(ECO2_EXTRACT_RUN))

# Stream, seal ring and fill of the ECO's metal layers, with the base's fill on the other layers
ECO2_GDS_DIR := $(ECO2_LAYOUT_DIR)/gds
ECO2_MERGED_GDS := $(ECO2_GDS_DIR)/$(TOP).gds
ECO2_GDS := $(ECO2_FINAL_DIR)/$(TOP).gds
ECO2_FILL_DIR := $(ECO2_LAYOUT_DIR)/fill
ECO2_GDS_RUN := env BBM_DEF=$(ECO2_FINAL_DEF) BBM_GDS=$(ECO2_MERGED_GDS) $(GDS_PYTHON) flow/gds.py
ECO2_FILL_RUN := env BBM_IN=$(ECO2_MERGED_GDS) BBM_BASE=$(SP_GDS) BBM_DEF=$(ECO2_FINAL_DEF) BBM_GDS=$(ECO2_GDS) \
  BBM_OUT=$(ECO2_FILL_DIR) BBM_THREADS=$(THREADS) $(GDS_PYTHON) eco2/fill.py

$(ECO2_MERGED_GDS): $(ECO2_FINAL_DB) FORCE
	$(call stage,$(ECO2_GDS_DIR),$(ECO2_FINAL_DEF) $(ECO2_FINAL_DIR)/views.txt flow/gds.py,$(ECO2_MERGED_GDS),$(ECO2_GDS_RUN))

eco2-gds: $(ECO2_GDS)

$(ECO2_GDS): $(ECO2_MERGED_GDS) $(SP_GDS) FORCE
	$(call stage,$(ECO2_FILL_DIR),$(ECO2_MERGED_GDS) $(SP_GDS) $(ECO2_FINAL_DEF) eco2/fill.py flow/fill.py flow/density.py $(SEAL_FILL_KIT),$(ECO2_GDS) $(ECO2_FILL_DIR)/density.txt,$(ECO2_FILL_RUN))

eco2: $(ECO2_GDS) $(ECO2_EXTRACT_DIR)/typ.spef

# Paths of the patch before and after, at both corners
# The base is timed through the multiplexer pin that the patch takes over, the ECO chip through the
# spare's output.
ECO2_PATHS_DIR := $(ECO2_LAYOUT_DIR)/paths
ECO2_PATHS_RUN = env BBM_SDC=$(FUNC_SDC) BBM_THREADS=$(THREADS) BBM_CORNER=$$corner

.PHONY: eco2-paths eco2-paths-bad

eco2-paths: $(ECO2_EXTRACT_DIR)/typ.spef $(SP_EXTRACT_DIR)/typ.spef
	@mkdir -p $(ECO2_PATHS_DIR)
	base_pin=$$(awk -F'\t' '$$1 == "load" { print $$2 }' $(ECO2_ROUTE_DIR)/patch.tsv); \
	spare=$$(awk -F'\t' '$$1 == "spare" { print $$2 }' $(ECO2_ROUTE_DIR)/patch.tsv); \
	[ -n "$$base_pin" ] && [ -n "$$spare" ] || { echo "eco2-paths: no patch in $(ECO2_ROUTE_DIR)/patch.tsv"; exit 1; }; \
	for corner in slow fast; do \
	  $(ECO2_PATHS_RUN) BBM_IN=$(SP_FINAL_DB) BBM_SPEF=$(SP_EXTRACT_DIR)/$$corner.spef BBM_PIN=$$base_pin \
	    BBM_OUT=$(ECO2_PATHS_DIR)/base $(PNR) -exit eco2/paths.tcl > $(ECO2_PATHS_DIR)/base_$$corner.log 2>&1 || exit 1; \
	  $(ECO2_PATHS_RUN) BBM_IN=$(ECO2_FINAL_DB) BBM_SPEF=$(ECO2_EXTRACT_DIR)/$$corner.spef BBM_PIN=$$spare/X \
	    BBM_OUT=$(ECO2_PATHS_DIR)/eco $(PNR) -exit eco2/paths.tcl > $(ECO2_PATHS_DIR)/eco_$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/eco_compare.py $(ECO2_PATHS_DIR)/base $(ECO2_PATHS_DIR)/eco | tee $(ECO2_PATHS_DIR)/compare.txt

# A pin that is not in the layout and a report short of its rows must both fail
eco2-paths-bad: eco2-paths
	@mkdir -p $(ECO2_PATHS_DIR)/bad/short
	@if $(ECO2_PATHS_RUN) corner=slow BBM_CORNER=slow BBM_IN=$(ECO2_FINAL_DB) BBM_SPEF=$(ECO2_EXTRACT_DIR)/slow.spef \
	    BBM_PIN=spare_i00_or2_0/X BBM_OUT=$(ECO2_PATHS_DIR)/bad/missing $(PNR) -exit eco2/paths.tcl \
	    > $(ECO2_PATHS_DIR)/bad/missing.log 2>&1; then \
	  echo "eco2-paths-bad: the missing pin passed, see $(ECO2_PATHS_DIR)/bad/missing.log"; exit 1; \
	elif ! grep -q "eco2 paths: no pin" $(ECO2_PATHS_DIR)/bad/missing.log; then \
	  echo "eco2-paths-bad: the missing pin failed elsewhere, see $(ECO2_PATHS_DIR)/bad/missing.log"; exit 1; \
	else echo "eco2-paths-bad: the missing pin fails as it must: $$(grep -m 1 'eco2 paths: no pin' $(ECO2_PATHS_DIR)/bad/missing.log)"; fi
	@head -n 5 $(ECO2_PATHS_DIR)/eco/paths_slow.txt > $(ECO2_PATHS_DIR)/bad/short/paths_slow.txt
	@cp $(ECO2_PATHS_DIR)/eco/paths_fast.txt $(ECO2_PATHS_DIR)/bad/short/
	@if python3 flow/eco_compare.py $(ECO2_PATHS_DIR)/base $(ECO2_PATHS_DIR)/bad/short > $(ECO2_PATHS_DIR)/bad/short.log 2>&1; then \
	  echo "eco2-paths-bad: the short report passed, see $(ECO2_PATHS_DIR)/bad/short.log"; exit 1; \
	elif ! grep -q "eco paths: FAIL .* of the 28" $(ECO2_PATHS_DIR)/bad/short.log; then \
	  echo "eco2-paths-bad: the short report failed elsewhere, see $(ECO2_PATHS_DIR)/bad/short.log"; exit 1; \
	else echo "eco2-paths-bad: the short report fails as it must: $$(grep -m 1 'eco paths: FAIL' $(ECO2_PATHS_DIR)/bad/short.log)"; fi

# Equivalence of the final netlist with the patched RTL, and its difference from the RTL of 1.2
# The proofs read the test clock selects as synthesis saw them, as for 1.2.
ECO2_EQUIV_DIR := $(ECO2_LAYOUT_DIR)/equiv
ECO2_RAW_RTL = $(shell cat $(ECO2_RAW_DIR)/rtl.f)
ECO2_EQUIV_ENV = env TOP=$(TOP) LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(CURDIR)/tools/equiv_gated.sh

.PHONY: eco2-equiv eco2-equiv-bad

eco2-equiv: $(ECO2_FINAL_DB) $(ECO2_NETLIST)
	$(call stage,$(ECO2_EQUIV_DIR)/final,$(LP_EQUIV_INPUTS) $(ECO2_NETLIST) $(ECO2_FINAL_NETLIST),$(ECO2_EQUIV_DIR)/final/result.txt,mkdir -p $(ECO2_EQUIV_DIR)/final/view && python3 tools/synthesis_view.py view $(ECO2_FINAL_NETLIST) $(ECO2_EQUIV_DIR)/final/view/net.v && python3 tools/synthesis_view.py restore $(ECO2_EQUIV_DIR)/final/view/net.v $(ECO2_EQUIV_DIR)/final/view/back.v && cmp <(tr -d ' \t\n' < $(ECO2_EQUIV_DIR)/final/view/back.v) <(tr -d ' \t\n' < $(ECO2_FINAL_NETLIST)) && $(ECO2_EQUIV_ENV) RTL="$(ECO2_RAW_RTL)" tools/equiv.sh $(ECO2_EQUIV_DIR)/final/view/net.v $(ECO2_EQUIV_DIR)/final/proof $(ECO2_RAW_DIR)/hints && cp $(ECO2_EQUIV_DIR)/final/proof/result.txt $(ECO2_EQUIV_DIR)/final/result.txt)

# The ECO chip against the RTL of 1.2 must be found to differ
# Only a verdict of NOT-EQUIVALENT counts. The proof ran out of its budget without a verdict at
# 2,243 s, so the difference rests on the counterexample of the bench: sign-off's gatesim passes the
# patched bench on the final netlist, and eco2-bench-bad shows the 1.2 RTL failing it.
eco2-equiv-bad: eco2-equiv
	@if $(ECO2_EQUIV_ENV) RTL="$(LP_RAW_RTL)" tools/equiv.sh $(ECO2_EQUIV_DIR)/final/view/net.v $(ECO2_EQUIV_DIR)/against_1.2 \
	    $(LP_RAW_DIR)/hints > $(ECO2_EQUIV_DIR)/against_1.2.log 2>&1; then \
	  echo "eco2-equiv-bad: the ECO chip passed against the 1.2 RTL, see $(ECO2_EQUIV_DIR)/against_1.2.log"; exit 1; \
	elif ! grep -q "Verdict: NOT-EQUIVALENT" $(ECO2_EQUIV_DIR)/against_1.2.log; then \
	  echo "eco2-equiv-bad: the check against the 1.2 RTL found no difference and no equivalence, see $(ECO2_EQUIV_DIR)/against_1.2.log"; exit 1; \
	else \
	  echo "eco2-equiv-bad: the ECO chip differs from the 1.2 RTL as it must:"; \
	  grep -m 3 "Verdict\|equiv: FAIL\|ended_mark_error" $(ECO2_EQUIV_DIR)/against_1.2.log; \
	fi

# Pictures of the base with its islands and of the ECO's changes, from the streams before fill
.PHONY: eco2-pictures

eco2-pictures: $(ECO2_MERGED_GDS) $(SP_MERGED_GDS)
	$(GDS_PYTHON) eco2/picture.py $(SP_MERGED_GDS) $(SP_DIR)/islands.png --islands $(SP_SPARES_DIR)/islands.tsv --size 1000
	$(GDS_PYTHON) eco2/picture.py $(ECO2_MERGED_GDS) $(ECO2_LAYOUT_DIR)/changes.png --islands $(SP_SPARES_DIR)/islands.tsv \
	  --changes $(MASKS_OUT)/xor.gds --zoom 40 --size 1000
