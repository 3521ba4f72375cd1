# Own checks of release 1.3, for the base and for the chip with ECO 2
# Each check is the one of release 1.2 pointed at the chip's files. $(1) is the prefix of the
# targets and of the chip's variables (SP or ECO2), $(2) the prefix of the targets in lower case.

define chip_checks
$(1)_CLOCK_DIR := $$($(1)_DIR)/clock/final
$(1)_CLOCK_REPORTS := $$(foreach corner,$$(CLOCK_CORNERS),$$(addprefix $$($(1)_CLOCK_DIR)/clock_$$(corner),.txt .json))
$(1)_SIGNOFF_REPORT := $$(BUILD)/signoff/bbm_chip_$(2)/report.json

.PHONY: $(2)-clock-report $(2)-check-clock $(2)-check-clock-bad $(2)-check-floorplan $(2)-netlist-checks \
  $(2)-bench-checks $(2)-paths-checks $(2)-enables $(2)-enables-bad $(2)-checks

# Clock report walked through the leaf gates, with the spare flip-flops as sinks
$(2)-clock-report: $$($(1)_FINAL_DB)
	$$(call stage,$$($(1)_CLOCK_DIR),$$($(1)_FINAL_DB) $$(FUNC_SDC) $$(SHIFT_SDC) lp/clock_report.tcl lp/clock_walk.tcl flow/clock_report.tcl $$(BACKEND_SHARED),$$($(1)_CLOCK_REPORTS),for corner in $$(CLOCK_CORNERS); do env BBM_IN=$$($(1)_FINAL_DB) BBM_SDC=$$(FUNC_SDC) BBM_SHIFT_SDC=$$(SHIFT_SDC) BBM_OUT=$$($(1)_CLOCK_DIR) BBM_CORNER=$$$$corner BBM_THREADS=$$(THREADS) $$(PNR) -exit lp/clock_report.tcl || exit 1; done)

$(2)-check-clock: $(2)-clock-report
	python3 lp/check_clock.py $$($(1)_CLOCK_DIR)

$(2)-check-clock-bad: $(2)-clock-report
	$$(MAKE) lp-check-clock-bad LP_CLOCK_REPORT_DIR=$$($(1)_CLOCK_DIR) LP_CLOCK_BAD_DIR=$$($(1)_DIR)/clock/bad \
	  LP_CLOCK_DB=$$($(1)_FINAL_DB)

# Floorplan and layers of the final DEF, with a DEF that breaks them
$(2)-check-floorplan: $$($(1)_FINAL_DB)
	python3 flow/check_floorplan.py $$($(1)_FINAL_DEF)
	python3 tests/cases/floorplan/bad_layers.py $$($(1)_FINAL_DEF) $$($(1)_DIR)/check/bad_layers
	@bad=$$($(1)_DIR)/check/bad_layers; \
	if python3 flow/check_floorplan.py $$$$bad/bad_layers.def > $$$$bad/check.log; then \
	  echo "$(2)-check-floorplan: $$$$bad/bad_layers.def passed, see $$$$bad/check.log"; exit 1; \
	elif ! diff <(sort $$$$bad/expected.txt) <(grep ': FAIL' $$$$bad/check.log | grep -v ' problems in ' | sort) \
	    > $$$$bad/diff.txt; then \
	  echo "$(2)-check-floorplan: the bad layers did not fail as expected, see $$$$bad/diff.txt"; exit 1; \
	else \
	  echo "$(2)-check-floorplan: bad_layers.def fails as it must:"; grep ': FAIL' $$$$bad/check.log; \
	fi

# Scan shift through every chain, the reset check and the idle power ratio
$(2)-netlist-checks: $$($(1)_FINAL_DB) $$($(1)_EXTRACT_DIR)/typ.spef
	$$(MAKE) netlist-checks CHECK_STAGE=$(2)_final CHECK_DB=$$($(1)_FINAL_DB) CHECK_SPEF=$$($(1)_EXTRACT_DIR)/typ.spef \
	  SCAN_REPORT=$$(LP_PLACE_DIR)/log.txt XCHECK_RTL="--rtl-list $$($(1)_RTL_LIST)"

# Gate probes on the chip's RTL
$(2)-bench-checks: $$($(1)_RTL_DESIGN)
	$$(CHECK_TOOLS) python3 tb/run_gate_probes.py --build $$($(1)_DIR)/gate_probes --rtl $$($(1)_RTL_DIR)

# Worst paths and the fill's coupling, from the sign-off run's report
$(2)-paths-checks: $$($(1)_GDS) $$($(1)_EXTRACT_DIR)/typ.spef
	$$(MAKE) worst-paths worst-paths-bad fill-coupling fill-coupling-bad FINAL_DB=$$($(1)_FINAL_DB) \
	  FINAL_DEF=$$($(1)_FINAL_DEF) FINAL_DIR=$$($(1)_FINAL_DIR) GDS=$$($(1)_GDS) MERGED_GDS=$$($(1)_MERGED_GDS) \
	  EXTRACT_DIR=$$($(1)_EXTRACT_DIR) PATHS_DIR=$$($(1)_DIR)/worst_paths FILL_DIR=$$($(1)_DIR)/fill_coupling \
	  PATHS_REFERENCE=$$($(1)_SIGNOFF_REPORT)

# Clock edges of every leaf gate in the workload window, with an enable tied high and a stuck gate
$(2)-enables: $$($(1)_FINAL_DB)
	$$(MAKE) lp-enables lp-enables-bad LP_FINAL_NETLIST=$$($(1)_FINAL_NETLIST) LP_DESIGN=$$($(1)_RTL_DESIGN) \
	  ENABLES_DIR=$$($(1)_DIR)/enables

# Every own check of the chip that needs no sign-off report
$(2)-checks: $(2)-check-clock $(2)-check-clock-bad $(2)-check-floorplan $(2)-enables sp-check-spares-$(2)
endef

# The base: the RTL of release 1.2
SP_RTL_DESIGN := $(LP_DESIGN)
SP_RTL_DIR := $(LP_SRC)/rtl
SP_RTL_LIST := $(LP_DIR)/rtl.f
$(eval $(call chip_checks,SP,sp))

# The chip with ECO 2: the patched RTL
ECO2_RTL_DESIGN := $(ECO2_LAYOUT_DESIGN)
ECO2_RTL_DIR := $(ECO2_LAYOUT_DIR)/src/rtl
ECO2_RTL_LIST := $(ECO2_LAYOUT_DIR)/rtl.f
$(eval $(call chip_checks,ECO2,eco2))

# Spare check of each chip, the patched spares allowed on the ECO chip
.PHONY: sp-check-spares-sp sp-check-spares-eco2

sp-check-spares-sp: $(SP_FINAL_DB)
	$(MAKE) sp-check-spares sp-check-spares-bad

sp-check-spares-eco2: $(ECO2_FINAL_DB)
	$(MAKE) sp-check-spares SP_FINAL_DEF=$(ECO2_FINAL_DEF) SP_CHECK_DIR=$(ECO2_LAYOUT_DIR)/check \
	  SP_CHECK_SPARES="$(SP_CHECK_SPARES) --used $$(awk -F'\t' '$$1 == "spare" { print $$2 }' $(ECO2_ROUTE_DIR)/patch.tsv | paste -sd,)"

# Power by group, unit, register class and clock domain, 1.2 against the base, from the sign-off runs
.PHONY: sp-power-table signoff-sp signoff-eco2

sp-power-table:
	python3 flow/power_table.py $(BUILD)/signoff/bbm_chip_lp/power/instances.tsv $(LP_FINAL_NETLIST) \
	  --after $(BUILD)/signoff/bbm_chip_sp/power/instances.tsv $(SP_FINAL_NETLIST) --out $(SP_DIR)/power_table

# Whole sign-off of the base, then its own checks
signoff-sp: sp
	$(MAKE) sp-checks
	status=0; signoff run $(SP_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) sp-netlist-checks sp-bench-checks sp-paths-checks && \
	exit $$status

# Whole sign-off of the chip with ECO 2, then its own checks
signoff-eco2: eco2
	$(MAKE) eco2-model eco2-bench-bad eco2-equiv eco2-differs eco2-differs-bad eco2-paths eco2-paths-bad eco2-checks \
	  masks masks-changes masks-bad masks-changes-bad
	status=0; signoff run signoff/bbm_chip_eco2.toml $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco2-netlist-checks eco2-bench-checks eco2-paths-checks && \
	exit $$status
