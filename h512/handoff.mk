# Hand-off views of release 3.0, the derivative bbm_chip_h512, beside those of 1.0 to 2.0
# The views are written from the derivative's final chip, parasitics and filled stream as they
# stand, and no layout stage is rebuilt here, so run make h512-gds h512-extract first. Included
# after h512/backend.mk, h512/checks.mk and g110/handoff.mk.

H512_H_HANDOFF_DIR := $(BUILD)/handoff_3.0
H512_H_VIEWS_DIR := $(H512_DIR)/views
H512_H_CHECK_DIR := $(H512_DIR)/handoff_check
H512_H_LAYOUT_VIEWS := $(addprefix $(H512_H_HANDOFF_DIR)/$(TOP),.v _power.v _func.sdc _shift.sdc _bondpads.csv .lef)
H512_H_CAPTURE_VIEW := $(H512_H_HANDOFF_DIR)/$(TOP)_capture.sdc
H512_H_VIEW_INPUTS := $(H512_FINAL_DB) $(H512_SDC) flow/views.tcl $(BACKEND_SHARED)

# Stop with a hint when a layout stage has not been built
# A stage removes its stamp before it runs and writes it once its outputs are complete, so a stage
# without its stamp is unfinished or being rebuilt.
# $(1) files, $(2) target that builds them
h512_h_built = @for file in $(1); do \
  [ -s $$file ] || { echo "$@: no $$file, so run make $(2) first"; exit 1; }; \
done

H512_H_FINAL_BUILT := $(H512_FINAL_DB) $(H512_FINAL_DIR)/inputs.sha256
H512_H_EXTRACT_BUILT := $(H512_EXTRACT_DIR)/inputs.sha256
H512_H_GDS_BUILT := $(H512_GDS) $(H512_SEAL_FILL_DIR)/inputs.sha256

.PHONY: h512-views h512-views-layout h512-views-capture $(VIEW_CORNERS:%=h512-views-%) h512-handoff \
  h512-handoff-views h512-handoff-check h512-handoff-check-bad

h512-views: h512-views-layout h512-views-capture $(VIEW_CORNERS:%=h512-views-%)

# Netlists, constraints of func and shift, bond pads and abstract
H512_H_LAYOUT_RUN := env BBM_VIEW=layout BBM_IN=$(H512_FINAL_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_HANDOFF=$(H512_H_HANDOFF_DIR) BBM_OUT=$(H512_H_VIEWS_DIR)/layout BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl

h512-views-layout:
	$(call h512_h_built,$(H512_H_FINAL_BUILT),h512-final)
	$(call stage,$(H512_H_VIEWS_DIR)/layout,$(H512_H_VIEW_INPUTS) $(SHIFT_SDC),$(H512_H_LAYOUT_VIEWS),$(H512_H_LAYOUT_RUN))

# Constraints of the capture mode
# flow/views.tcl hands over two modes. The third is read on the final netlist in a session of its
# own, so that the views script and the stamps of the earlier releases' views stay as they are.
# The timer only warns of a name that matches nothing, so any warning of the read fails the view.
H512_H_CAPTURE_SCRIPT := h512/handoff/capture_sdc.tcl
H512_H_CAPTURE_LOG := $(H512_H_VIEWS_DIR)/capture/read.log
H512_H_CAPTURE_RUN := env BBM_IN=$(H512_FINAL_DB) BBM_CAPTURE_SDC=$(H512_CAPTURE_SDC) BBM_HANDOFF=$(H512_H_HANDOFF_DIR) \
  BBM_OUT=$(H512_H_VIEWS_DIR)/capture BBM_TOP=$(TOP) BBM_THREADS=$(THREADS) $(PNR) -exit $(H512_H_CAPTURE_SCRIPT) \
  | tee $(H512_H_CAPTURE_LOG) && \
  if grep -q "^\[WARNING STA-" $(H512_H_CAPTURE_LOG); then \
    echo "h512-views-capture: the timer warned while reading $(H512_CAPTURE_SDC)"; rm -f $(H512_H_CAPTURE_VIEW); exit 1; \
  fi

h512-views-capture:
	$(call h512_h_built,$(H512_H_FINAL_BUILT),h512-final)
	$(call stage,$(H512_H_VIEWS_DIR)/capture,$(H512_FINAL_DB) $(H512_CAPTURE_SDC) $(H512_H_CAPTURE_SCRIPT) $(BACKEND_SHARED),$(H512_H_CAPTURE_VIEW),$(H512_H_CAPTURE_RUN))

# Timing model and parasitics of each corner, a session each
# The derivative launches str_clk as 2.0 does, on the rising core_clk edge from a register of its
# own, so a corner whose model needed its str_clk arcs turned fails here as it does for 2.0.
h512_h_liberty = $(H512_H_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).lib
h512_h_spef = $(H512_H_HANDOFF_DIR)/$(TOP)_$(CORNER_NAME_$(1)).spef
h512_h_corner_run = env BBM_VIEW=$(1) BBM_IN=$(H512_FINAL_DB) BBM_SDC=$(H512_SDC) BBM_SPEF=$(H512_EXTRACT_DIR)/$(1).spef \
  BBM_LIBERTY=$(call h512_h_liberty,$(1)) BBM_SPEF_OUT=$(call h512_h_spef,$(1)) \
  BBM_HANDOFF=$(H512_H_HANDOFF_DIR) BBM_OUT=$(H512_H_VIEWS_DIR)/$(1) BBM_TOP=$(TOP) \
  BBM_THREADS=$(THREADS) $(PNR) -exit flow/views.tcl | tee $(H512_H_VIEWS_DIR)/$(1)/views.log && \
  if ! grep -q -F "views: str_clk arcs on the rising core_clk edge (0 rewritten)" $(H512_H_VIEWS_DIR)/$(1)/views.log; then \
    echo "h512-views-$(1): the model has str_clk arcs on the falling core_clk edge"; exit 1; \
  fi

$(VIEW_CORNERS:%=h512-views-%): h512-views-%:
	$(call h512_h_built,$(H512_H_FINAL_BUILT) $(H512_EXTRACT_DIR)/$*.spef $(H512_H_EXTRACT_BUILT),h512-extract)
	$(call stage,$(H512_H_VIEWS_DIR)/$*,$(H512_H_VIEW_INPUTS) $(H512_EXTRACT_DIR)/$*.spef,$(call h512_h_liberty,$*) $(call h512_h_spef,$*),$(call h512_h_corner_run,$*))

# Filled stream and list of the views
# The derivative is a new layout, so there is no mask or change list against 2.0 to hand over.
H512_H_HANDOFF_GDS := $(H512_H_HANDOFF_DIR)/$(TOP).gds
H512_H_HANDOFF_VIEWS := $(H512_H_HANDOFF_GDS) $(H512_H_LAYOUT_VIEWS) $(H512_H_CAPTURE_VIEW) \
  $(foreach corner,$(VIEW_CORNERS),$(call h512_h_liberty,$(corner)) $(call h512_h_spef,$(corner)))
H512_H_MANIFEST := $(H512_H_HANDOFF_DIR)/manifest.txt
H512_H_HANDOFF_RUN := cp $(H512_GDS) $(H512_H_HANDOFF_GDS) && \
  for view in $(H512_H_HANDOFF_VIEWS); do \
    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
  done && \
  ( cd $(H512_H_HANDOFF_DIR) && for view in $(notdir $(H512_H_HANDOFF_VIEWS)); do \
    printf "%12d  %s  %s\n" $$(stat -c %s $$view) $$(sha256sum $$view | cut -d" " -f1) $$view; \
  done ) > $(H512_H_MANIFEST) && \
  cat $(H512_H_MANIFEST)

h512-handoff: h512-views
	$(call h512_h_built,$(H512_H_GDS_BUILT),h512-gds)
	$(call stage,$(H512_H_VIEWS_DIR)/handoff,$(H512_GDS) $(filter-out $(H512_H_HANDOFF_GDS),$(H512_H_HANDOFF_VIEWS)),$(H512_H_HANDOFF_VIEWS) $(H512_H_MANIFEST),$(H512_H_HANDOFF_RUN))

# Read-back against the derivative's sign-off, on the board of 2.0
# The derivative keeps the grade's clocks, ports and stream launch, so g110/model_top.sdc serves as
# its board. The kit's later Liberty is held to the tolerance of 2.0.
H512_H_REFERENCE ?= $(H512_SIGNOFF_REPORT)
H512_H_TOLERANCE_NS := 0.080
H512_H_READ_DIR := $(H512_H_CHECK_DIR)/views
H512_H_CHECK_VARIABLES = ECO1_SUBMAKE=1 HANDOFF_DIR=$(H512_H_READ_DIR) HANDOFF_REFERENCE=$(H512_H_REFERENCE) \
  HANDOFF_CHECK_DIR=$(H512_H_CHECK_DIR) HANDOFF_TOLERANCE_NS=$(H512_H_TOLERANCE_NS) HANDOFF_BOARD_SDC=g110/model_top.sdc

# Link the views of func and shift for the read-back
# tests/handoff/check_handoff.py knows the views of those two modes alone and fails a manifest that
# lists any other, so it reads links to them and the manifest without its capture line. The capture
# view is read back below.
h512-handoff-views:
	$(call h512_h_built,$(H512_H_MANIFEST),h512-handoff)
	rm -rf $(H512_H_READ_DIR)
	mkdir -p $(H512_H_READ_DIR)
	for view in $(notdir $(filter-out $(H512_H_CAPTURE_VIEW),$(H512_H_HANDOFF_VIEWS))); do \
	  ln -s $(abspath $(H512_H_HANDOFF_DIR))/$$view $(H512_H_READ_DIR)/$$view || exit 1; \
	done
	awk '$$3 != "$(TOP)_capture.sdc"' $(H512_H_MANIFEST) > $(H512_H_READ_DIR)/manifest.txt

# Capture mode from the netlist and parasitics, one corner a session
# Its manifest line must match the file, and its slacks with the Liberty that sign-off reads must be
# within the 5 ps that the read-back allows that Liberty in the other modes.
H512_H_CAPTURE_TOLERANCE_NS := 0.005
H512_H_IO_CORNER_slow := slow_1p08V_3p0V_125C
H512_H_IO_CORNER_typ := typ_1p2V_3p3V_25C
H512_H_IO_CORNER_fast := fast_1p32V_3p6V_m40C
H512_H_MEMORY_CORNER_slow := slow_1p08V_125C
H512_H_MEMORY_CORNER_typ := typ_1p20V_25C
H512_H_MEMORY_CORNER_fast := fast_1p32V_m55C
h512_h_capture_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER_NAME_$(1)).lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(H512_H_IO_CORNER_$(1)).lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(H512_H_MEMORY_CORNER_$(1)).lib)
H512_H_FIGURES := import json, sys; figures = json.load(open(sys.argv[1]))['figures']; \
  slacks = [figures.get(kind + '_slack_capture_' + sys.argv[2] + '_ns') for kind in ('setup', 'hold')]; \
  None in slacks or print(*slacks)

# $(1) views folder, $(2) work folder, $(3) corner
h512_h_capture_corner = \
  log=$(2)/capture_$(3).log; \
  echo "h512-capture-check: capture at $(CORNER_NAME_$(3)) from the netlist and SPEF, log in $$log"; \
  env HANDOFF_VIEWS=$(abspath $(1)) HANDOFF_MODE=capture HANDOFF_CORNER=$(CORNER_NAME_$(3)) \
    HANDOFF_LIBS="$(call h512_h_capture_libs,$(3))" THREADS=$(THREADS) \
    $(STA) -no_splash -exit tests/handoff/read_netlist.tcl > $$log 2>&1; \
  grep "^read_netlist: " $$log; \
  read_back=$$(sed -n "s/^read_netlist: capture $(CORNER_NAME_$(3)) setup \(\S*\) hold \(\S*\)$$/\1 \2/p" $$log); \
  signoff=$$(python3 -c "$(H512_H_FIGURES)" $(H512_H_REFERENCE) $(CORNER_NAME_$(3)) 2>/dev/null); \
  if [ -z "$$read_back" ]; then \
    echo "h512-capture-check: FAIL capture at $(CORNER_NAME_$(3)): the timer gave no slacks, see $$log"; status=1; \
  elif [ -z "$$signoff" ]; then \
    echo "h512-capture-check: FAIL $(H512_H_REFERENCE) has no capture slacks at $(CORNER_NAME_$(3))"; status=1; \
  else \
    echo $$read_back $$signoff | awk -v corner=$(CORNER_NAME_$(3)) -v tolerance=$(H512_H_CAPTURE_TOLERANCE_NS) '{ \
      split("setup hold", kinds, " "); failed = 0; \
      for (i = 1; i <= 2; i++) { \
        difference = $$i - $$(i + 2); \
        verdict = (difference > tolerance || -difference > tolerance) ? "FAIL " : ""; \
        if (verdict != "") failed = 1; \
        printf "h512-capture-check: %scapture %s at %s: %+.3f ns read back, sign-off %+.3f ns, %+.0f ps\n", \
          verdict, kinds[i], corner, $$i, $$(i + 2), difference * 1000; \
      }; \
      exit failed }' || status=1; \
  fi;

# $(1) views folder, $(2) work folder
h512_h_capture_check = mkdir -p $(2); status=0; start=$$SECONDS; \
  listed=$$(awk '$$3 == "$(TOP)_capture.sdc" { print $$1, $$2 }' $(1)/manifest.txt); \
  actual=$$(stat -L -c %s $(1)/$(TOP)_capture.sdc) && actual="$$actual $$(sha256sum $(1)/$(TOP)_capture.sdc | cut -d' ' -f1)"; \
  if [ -z "$$listed" ]; then \
    echo "h512-capture-check: FAIL $(TOP)_capture.sdc is not in $(1)/manifest.txt"; status=1; \
  elif [ "$$listed" != "$$actual" ]; then \
    echo "h512-capture-check: FAIL $(TOP)_capture.sdc does not match its size and sum in $(1)/manifest.txt"; status=1; \
  else \
    echo "h512-capture-check: $(TOP)_capture.sdc matches its size and sum in $(1)/manifest.txt"; \
  fi; \
  $(foreach corner,$(VIEW_CORNERS),$(call h512_h_capture_corner,$(1),$(2),$(corner))) \
  verdict=$$([ $$status = 0 ] && echo passed || echo FAILED); \
  echo "h512-capture-check: capture read back $$verdict in $$((SECONDS - start)) s"; \
  exit $$status

h512-handoff-check: h512-handoff-views
	$(MAKE) handoff-check $(H512_H_CHECK_VARIABLES)
	@$(call h512_h_capture_check,$(H512_H_HANDOFF_DIR),$(H512_H_CHECK_DIR)/capture)

# Broken copies
# The copies of the two-mode views go through handoff-check-bad. The capture copy has tck at 20 ns
# in place of 40 and keeps the good manifest, so it must fail on its sum and on its slacks.
H512_H_CAPTURE_BAD_DIR := $(H512_H_CHECK_DIR)/bad/capture_period

h512-handoff-check-bad: h512-handoff-views
	$(MAKE) handoff-check-bad $(H512_H_CHECK_VARIABLES)
	rm -rf $(H512_H_CAPTURE_BAD_DIR) $(H512_H_CAPTURE_BAD_DIR).work
	mkdir -p $(H512_H_CAPTURE_BAD_DIR)
	for view in $(notdir $(H512_H_HANDOFF_VIEWS)) manifest.txt; do \
	  ln -s $(abspath $(H512_H_HANDOFF_DIR))/$$view $(H512_H_CAPTURE_BAD_DIR)/$$view || exit 1; \
	done
	rm $(H512_H_CAPTURE_BAD_DIR)/$(TOP)_capture.sdc
	sed 's/^create_clock -name tck -period 40.0 /create_clock -name tck -period 20.0 /' $(H512_H_CAPTURE_VIEW) \
	  > $(H512_H_CAPTURE_BAD_DIR)/$(TOP)_capture.sdc
	@if cmp -s $(H512_H_CAPTURE_VIEW) $(H512_H_CAPTURE_BAD_DIR)/$(TOP)_capture.sdc; then \
	  echo "h512-handoff-check-bad: no tck clock of 40 ns in $(H512_H_CAPTURE_VIEW) to break"; exit 1; \
	fi
	@log=$(H512_H_CAPTURE_BAD_DIR).log; \
	if ( $(call h512_h_capture_check,$(H512_H_CAPTURE_BAD_DIR),$(H512_H_CAPTURE_BAD_DIR).work) ) > $$log 2>&1; then \
	  echo "h512-handoff-check-bad: capture_period passed, see $$log"; exit 1; \
	elif ! grep -q -F "FAIL $(TOP)_capture.sdc does not match its size and sum" $$log || \
	    ! grep -q "FAIL capture setup at" $$log; then \
	  echo "h512-handoff-check-bad: capture_period failed for another reason than its sum and setup slack, see $$log"; exit 1; \
	else \
	  echo "h512-handoff-check-bad: capture_period ($(TOP)_capture.sdc) fails as it must:"; grep "FAIL" $$log; \
	fi

# Views of every release
handoff: h512-handoff
ifndef ECO1_SUBMAKE
handoff-check: h512-handoff-check
handoff-check-bad: h512-handoff-check-bad
endif
