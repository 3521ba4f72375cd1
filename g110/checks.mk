# Own checks of the 110 MHz grade
# Each check of release 1.3 is pointed at the grade's final chip, its constraints and the scripts
# of its derived tree. The checks read the layout stages as they stand and rebuild none of them, so
# run make g110 first. Included after g110/g110.mk.

G110_CHECK_DIR := $(G110_DIR)/check
G110_LIMITS := signoff/bbm_chip_g110.limits.toml
G110_SIGNOFF_REPORT := $(BUILD)/signoff/bbm_chip_g110/report.json

# The activity runner of the power check is derived too
G110_SCRIPT_SOURCES += $(wildcard tests/power/*)

# Stop with a hint when a file that a check reads has not been built
# $(1) files, $(2) what builds them
g110_built = @for file in $(1); do \
  [ -s $$file ] || { echo "$@: no $$file, so $(2) first"; exit 1; }; \
done

.PHONY: g110-clock-report g110-check-clock g110-check-clock-bad g110-check-stream g110-check-stream-bad \
  g110-check-floorplan g110-check-netlist g110-scan-xcheck g110-power-windows g110-power-ratio g110-power-bad \
  g110-netlist-checks g110-gate-probes g110-gate-probes-bad g110-bench-checks g110-paths-checks g110-enables \
  g110-check-spares g110-check-spares-bad g110-paths-13 g110-paths-13-bad g110-checks g110-report-checks

# Clock report at every corner
# The derived report walks through the leaf gates, counts the spare flip-flops among the sinks and
# gives the stream table of the grade's launch on the core clock.
G110_CLOCK_DIR := $(G110_DIR)/clock/final
G110_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(addprefix $(G110_CLOCK_DIR)/clock_$(corner),.txt .json))
G110_CLOCK_SCRIPTS := $(addprefix $(G110_SCRIPTS)/,lp/clock_report.tcl lp/clock_walk.tcl flow/clock_report.tcl \
  flow/common.tcl flow/settings.tcl flow/scan.tcl g110/stream_clock.tcl)
G110_CLOCK_RUN := for corner in $(CLOCK_CORNERS); do \
  env BBM_IN=$(G110_FINAL_DB) BBM_SDC=$(G110_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) BBM_OUT=$(G110_CLOCK_DIR) BBM_CORNER=$$corner \
  BBM_THREADS=$(THREADS) $(PNR) -exit $(G110_SCRIPTS)/lp/clock_report.tcl || exit 1; done

g110-clock-report: $(G110_SCRIPTS)/stamp
	$(call g110_built,$(G110_FINAL_DB),run make g110)
	$(call stage,$(G110_CLOCK_DIR),$(G110_FINAL_DB) $(G110_SDC) $(SHIFT_SDC) $(G110_CLOCK_SCRIPTS) tools/tools.mk,$(G110_CLOCK_REPORTS),$(G110_CLOCK_RUN))

# Clock targets at slow
g110-check-clock: g110-clock-report
	python3 $(G110_SCRIPTS)/lp/check_clock.py $(G110_CLOCK_DIR)

# Copies of the reports that the clock check must refuse, each for its own reason
G110_CLOCK_BAD_DIR := $(G110_DIR)/clock/bad

g110-check-clock-bad: g110-clock-report
	python3 tests/cases/clock_lp/make_bad.py $(G110_CLOCK_DIR) $(G110_CLOCK_BAD_DIR)
	@cases=$$(cat $(G110_CLOCK_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "g110-check-clock-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  reason=$$(cat $(G110_CLOCK_BAD_DIR)/$$case/reason.txt); \
	  if python3 $(G110_SCRIPTS)/lp/check_clock.py $(G110_CLOCK_BAD_DIR)/$$case > $(G110_CLOCK_BAD_DIR)/$$case.log 2>&1; then \
	    echo "g110-check-clock-bad: $$case passed, see $(G110_CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -qF -- "FAIL $$reason" $(G110_CLOCK_BAD_DIR)/$$case.log || ! grep -q "FAIL 1 problems" $(G110_CLOCK_BAD_DIR)/$$case.log; then \
	    echo "g110-check-clock-bad: $$case did not fail on '$$reason' alone, see $(G110_CLOCK_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "g110-check-clock-bad: $$case fails as it must: $$(grep -m 1 -F -- "FAIL $$reason" $(G110_CLOCK_BAD_DIR)/$$case.log)"; \
	  fi; \
	done

# Stream table at every corner, with the output setup at slow and hold at fast
g110-check-stream: g110-clock-report
	python3 g110/check_stream.py $(G110_CLOCK_DIR)

# Copies without a figure and with a thin output slack must fail, each for its own reason
G110_STREAM_TABLE_BAD_DIR := $(G110_DIR)/clock/stream_bad

g110-check-stream-bad: g110-clock-report
	python3 g110/check_stream.py $(G110_CLOCK_DIR) --make-bad $(G110_STREAM_TABLE_BAD_DIR)
	@cases=$$(cat $(G110_STREAM_TABLE_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "g110-check-stream-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  reason=$$(cat $(G110_STREAM_TABLE_BAD_DIR)/$$case/reason.txt); \
	  if python3 g110/check_stream.py $(G110_STREAM_TABLE_BAD_DIR)/$$case > $(G110_STREAM_TABLE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "g110-check-stream-bad: $$case passed, see $(G110_STREAM_TABLE_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -qxF -- "check_stream: FAIL $$reason" $(G110_STREAM_TABLE_BAD_DIR)/$$case.log || \
	      ! grep -q "FAIL 1 problems" $(G110_STREAM_TABLE_BAD_DIR)/$$case.log; then \
	    echo "g110-check-stream-bad: $$case did not fail on '$$reason' alone, see $(G110_STREAM_TABLE_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "g110-check-stream-bad: $$case fails as it must: $$reason"; \
	  fi; \
	done

# Floorplan and layers of the final DEF, with a DEF that breaks them
G110_LAYERS_BAD_DIR := $(G110_CHECK_DIR)/bad_layers

g110-check-floorplan:
	$(call g110_built,$(G110_FINAL_DEF),run make g110)
	python3 flow/check_floorplan.py $(G110_FINAL_DEF) --limits $(G110_LIMITS)
	python3 tests/cases/floorplan/bad_layers.py $(G110_FINAL_DEF) $(G110_LAYERS_BAD_DIR)
	@bad=$(G110_LAYERS_BAD_DIR); \
	if python3 flow/check_floorplan.py $$bad/bad_layers.def --limits $(G110_LIMITS) > $$bad/check.log; then \
	  echo "g110-check-floorplan: $$bad/bad_layers.def passed, see $$bad/check.log"; exit 1; \
	elif ! diff <(sort $$bad/expected.txt) <(grep ': FAIL' $$bad/check.log | grep -v ' problems in ' | sort) > $$bad/diff.txt; then \
	  echo "g110-check-floorplan: the bad layers did not fail as expected, see $$bad/diff.txt"; exit 1; \
	else \
	  echo "g110-check-floorplan: bad_layers.def fails as it must:"; grep ': FAIL' $$bad/check.log; \
	fi

# Scan shift through every chain and the reset check, as for release 1.3
# The database goes to the sub-make by its absolute path, which names no stage, so that the netlist
# is written from the final stage as it stands and no stage of the grade is rebuilt.
G110_CHECK_STAGE := g110_final
G110_NETLIST_CHECK_DIR := $(BUILD)/check/$(G110_CHECK_STAGE)
G110_CHECK_NETLIST := $(G110_NETLIST_CHECK_DIR)/netlist.v
G110_CHECK_VARS = CHECK_STAGE=$(G110_CHECK_STAGE) CHECK_DB=$(abspath $(G110_FINAL_DB)) \
  CHECK_SPEF=$(G110_EXTRACT_DIR)/typ.spef SCAN_REPORT=$(G110_PLACE_DIR)/log.txt \
  XCHECK_RTL="--rtl-list $(G110_DIR)/rtl.f" FUNC_SDC=$(G110_SDC)

g110-check-netlist:
	$(call g110_built,$(G110_FINAL_DB) $(G110_EXTRACT_DIR)/typ.spef $(G110_PLACE_DIR)/log.txt $(G110_DIR)/rtl.f,run make g110)
	$(MAKE) check-netlist $(G110_CHECK_VARS)

g110-scan-xcheck: g110-check-netlist
	$(MAKE) scan scan-bad xcheck xcheck-bad $(G110_CHECK_VARS)

# Idle power ratio at the grade's clocks
# The derived activity runner runs the grade's bench at its core clock period, and the ratio is
# taken with the grade's constraints. The windows are kept while the netlist and bench stay as they are.
G110_POWER_DIR := $(G110_NETLIST_CHECK_DIR)/power
G110_POWER_WINDOWS := $(G110_POWER_DIR)/windows.txt
G110_POWER_BAD_DIR := $(G110_NETLIST_CHECK_DIR)/power_bad
G110_ACTIVITY := $(G110_SCRIPTS)/tests/power/run_activity.py
G110_ACTIVITY_INPUTS = $(G110_CHECK_NETLIST) $(G110_DESIGN) $(G110_ACTIVITY) $(wildcard $(G110_SRC)/tb/*) \
  $(wildcard tests/power/*.cpp tests/netlist/*.py tests/netlist/*.v) tools/tools.mk
G110_POWER_RUN = env BBM_DESIGN=$(G110_FINAL_DB) BBM_SPEF=$(G110_EXTRACT_DIR)/typ.spef BBM_SDC=$(G110_SDC) BBM_THREADS=$(THREADS)

g110-power-windows: g110-check-netlist $(G110_SCRIPTS)/stamp
	$(call g110_built,$(G110_DESIGN),run make g110-src)
	$(call stage,$(G110_POWER_DIR),$(G110_ACTIVITY_INPUTS),$(G110_POWER_WINDOWS),env BBM_BENCH_DESIGN=$(G110_DESIGN) $(CHECK_TOOLS) python3 $(G110_ACTIVITY) $(G110_CHECK_NETLIST) --build $(G110_POWER_DIR))

g110-power-ratio: g110-power-windows
	$(G110_POWER_RUN) BBM_WINDOWS=$(G110_POWER_WINDOWS) BBM_OUT=$(G110_POWER_DIR) $(PNR) -exit flow/power_ratio.tcl

# Idle activity in both windows, and dumps of the ports alone, must fail
g110-power-bad: g110-power-windows
	python3 tests/cases/power/bad_windows.py $(G110_POWER_WINDOWS) $(G110_POWER_BAD_DIR)
	@for case in same thin; do \
	  if $(G110_POWER_RUN) BBM_WINDOWS=$(G110_POWER_BAD_DIR)/$$case.txt BBM_OUT=$(G110_POWER_BAD_DIR)/$$case \
	      $(PNR) -exit flow/power_ratio.tcl > $(G110_POWER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "g110-power-bad: the $$case windows passed, see $(G110_POWER_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -q "power: FAIL" $(G110_POWER_BAD_DIR)/$$case.log; then \
	    echo "g110-power-bad: the $$case windows did not reach the check, see $(G110_POWER_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "g110-power-bad: the $$case windows fail as they must:"; grep "power: FAIL" $(G110_POWER_BAD_DIR)/$$case.log; \
	  fi; \
	done

g110-netlist-checks: g110-scan-xcheck g110-power-ratio g110-power-bad

# Probe runner that takes a design description
# The runner in tb/ reads the repository's description, so a copy of it with gate_probes.patch runs
# in the build folder. The patch stops if the runner in tb/ changes.
GATE_RUNNER := $(BUILD)/gate_runner/run_gate_probes.py
GATE_RUNNER_RUN := rm -rf $(BUILD)/gate_runner && mkdir -p $(BUILD)/gate_runner && \
  cp tb/run_gate_probes.py $(GATE_RUNNER) && \
  patch -s --no-backup-if-mismatch $(GATE_RUNNER) g110/gate_probes.patch

# Gate probes on a copy of the sources, with the bench and core clock period of its design description
# A copy of the RTL whose front-end gate has its test enable inverted must fail at the gate windows.
# $(1) prefix of the targets, $(2) design description, $(3) copy of the sources, $(4) work folder,
# $(5) target that makes the copy
define gate_probes
.PHONY: $(1)-gate-probes $(1)-gate-probes-bad

$(1)-gate-probes:
	$$(call g110_built,$(2) $(3)/rtl/bbm_core.sv,run make $(5))
	$$(GATE_RUNNER_RUN)
	$$(CHECK_TOOLS) python3 $(GATE_RUNNER) --design $(2) --rtl $(3)/rtl --build $(4)/design

$(1)-gate-probes-bad:
	$$(call g110_built,$(2) $(3)/rtl/bbm_core.sv,run make $(5))
	$$(GATE_RUNNER_RUN)
	rm -rf $(4)/open_gate
	mkdir -p $(4)/open_gate/rtl
	cp $(3)/rtl/*.sv $(4)/open_gate/rtl
	sed -i '/clock_gate u_gate_fe (/,/\.test_enable/ s/\.test_enable(scan_en)/.test_enable(~scan_en)/' \
	  $(4)/open_gate/rtl/bbm_core.sv
	@[ "$$$$(grep -c 'test_enable(~scan_en)' $(4)/open_gate/rtl/bbm_core.sv)" = 1 ] || \
	  { echo "$(1)-gate-probes-bad: the front-end gate was not found in $(3)/rtl/bbm_core.sv"; exit 1; }
	@if $$(CHECK_TOOLS) python3 $(GATE_RUNNER) --design $(2) --rtl $(4)/open_gate/rtl --build $(4)/open_gate/run \
	    > $(4)/open_gate/run.log 2>&1; then \
	  echo "$(1)-gate-probes-bad: the open gate passed, see $(4)/open_gate/run.log"; exit 1; \
	elif ! grep -q "CHECK FAIL clock gates" $(4)/open_gate/run.log $(4)/open_gate/run/*.log; then \
	  echo "$(1)-gate-probes-bad: the open gate failed elsewhere, see $(4)/open_gate/run.log"; exit 1; \
	else \
	  echo "$(1)-gate-probes-bad: the open gate fails as it must:"; \
	  grep -h -m 1 "gate_probes: core_clk at" $(4)/open_gate/run.log; \
	  grep -h -m 2 "CHECK FAIL clock gates" $(4)/open_gate/run/*.log; \
	fi
endef

# Gate probes on the grade's RTL at the grade's clocks
G110_GATE_DIR := $(G110_DIR)/gate_probes
$(eval $(call gate_probes,g110,$(G110_DESIGN),$(G110_SRC),$(G110_GATE_DIR),g110-src))

g110-bench-checks: g110-gate-probes g110-gate-probes-bad

# Worst paths and the fill's coupling, against the sign-off run's report
g110-paths-checks:
	$(call g110_built,$(G110_FINAL_DB) $(G110_MERGED_GDS) $(G110_GDS) \
	  $(addprefix $(G110_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),run make g110)
	$(call g110_built,$(G110_SIGNOFF_REPORT),run the sign-off of $(G110_CONFIG))
	$(MAKE) worst-paths worst-paths-bad fill-coupling fill-coupling-bad FUNC_SDC=$(G110_SDC) FINAL_DB=$(G110_FINAL_DB) \
	  FINAL_DEF=$(G110_FINAL_DEF) FINAL_DIR=$(G110_FINAL_DIR) GDS=$(G110_GDS) MERGED_GDS=$(G110_MERGED_GDS) \
	  EXTRACT_DIR=$(G110_EXTRACT_DIR) PATHS_DIR=$(G110_DIR)/worst_paths FILL_DIR=$(G110_DIR)/fill_coupling \
	  PATHS_REFERENCE=$(G110_SIGNOFF_REPORT)

# Clock edges of every leaf gate in the workload window, with an enable tied high and a stuck gate
g110-enables:
	$(call g110_built,$(G110_FINAL_NETLIST),run make g110)
	$(call g110_built,$(G110_DESIGN),run make g110-src)
	$(MAKE) lp-enables lp-enables-bad LP_FINAL_NETLIST=$(G110_FINAL_NETLIST) LP_DESIGN=$(G110_DESIGN) \
	  ENABLES_DIR=$(G110_DIR)/enables

# Spare table of the grade, and copies of its layout and tables that the check must refuse
G110_SPARES_CHECK_VARS = SP_FINAL_DEF=$(G110_FINAL_DEF) SP_SPARES_DIR=$(G110_SPARES_DIR) SP_CHECK_DIR=$(G110_CHECK_DIR)

g110-check-spares:
	$(call g110_built,$(G110_FINAL_DEF) $(G110_SPARES_DIR)/cells.tsv $(G110_SPARES_DIR)/islands.tsv,run make g110)
	$(MAKE) sp-check-spares $(G110_SPARES_CHECK_VARS)

g110-check-spares-bad:
	$(call g110_built,$(G110_FINAL_DEF) $(G110_SPARES_DIR)/cells.tsv $(G110_SPARES_DIR)/islands.tsv,run make g110)
	$(MAKE) sp-check-spares-bad $(G110_SPARES_CHECK_VARS)

# Enable and swap paths against those of the release 1.3 base, at slow and fast
# Both chips are timed with their own constraints and parasitics, the base at the clocks of 1.3.
# The header path is taken through the D pin of ended_mark_error, which both chips have.
G110_PATHS_BASE_DIR ?= $(BUILD)/sp
G110_PATHS_BASE_SDC ?= constraints/func.sdc
G110_PATHS_13_DIR := $(G110_DIR)/paths_13
G110_PATHS_PIN := u_core.u_run_control.ended_mark_error*/D
# $(1) constraints, $(2) final database, $(3) parasitics folder, $(4) report folder
g110_paths_run = env BBM_SDC=$(1) BBM_IN=$(2) BBM_SPEF=$(3)/$$corner.spef BBM_CORNER=$$corner BBM_PIN='$(G110_PATHS_PIN)' \
  BBM_OUT=$(4) BBM_THREADS=$(THREADS) $(PNR) -exit eco2/paths.tcl

g110-paths-13:
	$(call g110_built,$(G110_FINAL_DB) $(G110_EXTRACT_DIR)/slow.spef $(G110_EXTRACT_DIR)/fast.spef,run make g110)
	$(call g110_built,$(G110_PATHS_BASE_DIR)/final/final.odb $(G110_PATHS_BASE_DIR)/extract/slow.spef \
	  $(G110_PATHS_BASE_DIR)/extract/fast.spef,build the release 1.3 base or set G110_PATHS_BASE_DIR)
	rm -rf $(G110_PATHS_13_DIR)/base $(G110_PATHS_13_DIR)/grade
	@mkdir -p $(G110_PATHS_13_DIR)
	@for corner in slow fast; do \
	  echo "g110-paths-13: timing the release 1.3 base and the grade at $$corner"; \
	  $(call g110_paths_run,$(G110_PATHS_BASE_SDC),$(G110_PATHS_BASE_DIR)/final/final.odb,$(G110_PATHS_BASE_DIR)/extract,$(G110_PATHS_13_DIR)/base) \
	    > $(G110_PATHS_13_DIR)/base_$$corner.log 2>&1 || \
	    { echo "g110-paths-13: the base at $$corner failed, see $(G110_PATHS_13_DIR)/base_$$corner.log"; exit 1; }; \
	  $(call g110_paths_run,$(G110_SDC),$(G110_FINAL_DB),$(G110_EXTRACT_DIR),$(G110_PATHS_13_DIR)/grade) \
	    > $(G110_PATHS_13_DIR)/grade_$$corner.log 2>&1 || \
	    { echo "g110-paths-13: the grade at $$corner failed, see $(G110_PATHS_13_DIR)/grade_$$corner.log"; exit 1; }; \
	done
	python3 flow/eco_compare.py $(G110_PATHS_13_DIR)/base $(G110_PATHS_13_DIR)/grade | tee $(G110_PATHS_13_DIR)/compare.txt

# A missing base report, a grade report short of its rows and one with a failing path must all fail
G110_PATHS_13_BAD_DIR := $(G110_PATHS_13_DIR)/bad

g110-paths-13-bad: g110-paths-13
	rm -rf $(G110_PATHS_13_BAD_DIR)
	mkdir -p $(G110_PATHS_13_BAD_DIR)/missing $(G110_PATHS_13_BAD_DIR)/short $(G110_PATHS_13_BAD_DIR)/failing
	head -n 5 $(G110_PATHS_13_DIR)/grade/paths_slow.txt > $(G110_PATHS_13_BAD_DIR)/short/paths_slow.txt
	cp $(G110_PATHS_13_DIR)/grade/paths_fast.txt $(G110_PATHS_13_BAD_DIR)/short
	cp $(G110_PATHS_13_DIR)/grade/paths_*.txt $(G110_PATHS_13_BAD_DIR)/failing
	sed -i -E 's/^(enable registers to the gates +slow +setup +)-?[0-9]+\.[0-9]+/\1  -0.050/' \
	  $(G110_PATHS_13_BAD_DIR)/failing/paths_slow.txt
	@for name in missing short failing; do \
	  case $$name in \
	    missing) base=$(G110_PATHS_13_BAD_DIR)/missing; after=$(G110_PATHS_13_DIR)/grade; \
	      expected="eco paths: FAIL .*/paths_slow.txt is missing";; \
	    short) base=$(G110_PATHS_13_DIR)/base; after=$(G110_PATHS_13_BAD_DIR)/short; \
	      expected="eco paths: FAIL .* holds 19 of the 28 group, corner and check rows";; \
	    failing) base=$(G110_PATHS_13_DIR)/base; after=$(G110_PATHS_13_BAD_DIR)/failing; \
	      expected="eco paths: FAIL enable registers to the gates misses setup at slow by 0.050 ns";; \
	  esac; \
	  if python3 flow/eco_compare.py $$base $$after > $(G110_PATHS_13_BAD_DIR)/$$name.log 2>&1; then \
	    echo "g110-paths-13-bad: the $$name report passed, see $(G110_PATHS_13_BAD_DIR)/$$name.log"; exit 1; \
	  elif ! grep -q "$$expected" $(G110_PATHS_13_BAD_DIR)/$$name.log; then \
	    echo "g110-paths-13-bad: the $$name report failed elsewhere, see $(G110_PATHS_13_BAD_DIR)/$$name.log"; exit 1; \
	  else \
	    echo "g110-paths-13-bad: the $$name report fails as it must: $$(grep -m 1 'eco paths: FAIL' $(G110_PATHS_13_BAD_DIR)/$$name.log)"; \
	  fi; \
	done

# Every own check of the grade that needs no sign-off report
g110-checks: g110-check-clock g110-check-clock-bad g110-check-stream g110-check-stream-bad g110-check-floorplan \
  g110-enables g110-check-spares g110-check-spares-bad g110-paths-13 g110-paths-13-bad g110-slits g110-slits-bad \
  g110-top-metal g110-top-metal-bad

# The kit's slit rules over the whole die
# Sign-off leaves the kit's extra rules out of this chip's runs, as at a release above 10,000 cells,
# and with them the slit rules; flow/slits.py runs the kit's extra deck on the chip's metal layers
# and fails on any slit marker. The bad copy adds a 40 um TopMetal2 square and must fail on
# Slt.c.TM2 alone, with one marker.
G110_SLITS_DIR := $(G110_DIR)/slits
G110_SLITS_RUN := $(GDS_PYTHON) flow/slits.py $(G110_GDS) $(G110_SLITS_DIR)/good --threads $(THREADS)
G110_SLITS_BAD_RUN := if $(GDS_PYTHON) flow/slits.py $(G110_GDS) $(G110_SLITS_DIR)/bad --bad --threads $(THREADS) \
  > $(G110_SLITS_DIR)/bad.txt 2>&1; then cat $(G110_SLITS_DIR)/bad.txt; echo "g110-slits-bad: the copy passed"; exit 1; fi; \
  cat $(G110_SLITS_DIR)/bad.txt; grep -q "^slits: Slt.c.TM2: 1 markers" $(G110_SLITS_DIR)/bad.txt && \
  grep -q "^slits: FAIL 1 markers of 1 slit rules" $(G110_SLITS_DIR)/bad.txt && \
  echo "g110-slits-bad: the copy fails as it must, on Slt.c.TM2 alone"

.PHONY: g110-slits g110-slits-bad

g110-slits:
	$(call g110_built,$(G110_GDS),run make g110)
	$(call stage,$(G110_SLITS_DIR)/good,$(G110_GDS) flow/slits.py,$(G110_SLITS_DIR)/good/counts.txt,$(G110_SLITS_RUN))
	@grep "^slits:" $(G110_SLITS_DIR)/good/log.txt

g110-slits-bad:
	$(call g110_built,$(G110_GDS),run make g110)
	$(call stage,$(G110_SLITS_DIR)/bad,$(G110_GDS) flow/slits.py,$(G110_SLITS_DIR)/bad/counts.txt,$(G110_SLITS_BAD_RUN))
	@grep "slits" $(G110_SLITS_DIR)/bad/log.txt | tail -3

# The kit's top-metal rules, recommended ones included, and TM2.bR by its text
# flow/top_metal.py runs the kit's main deck with its topmetal1, topvia2 and topmetal2 tables and
# the recommended rules on the chip's top metals, measures TM2.bR as its text states it, and fails
# on any marker of either. The bad copy adds two 10 um TopMetal2 bars 3 um apart over 70 um and
# must fail on the own TM2.bR measure alone, with one marker.
G110_TOP_METAL_DIR := $(G110_DIR)/top_metal
G110_TOP_METAL_RUN := $(GDS_PYTHON) flow/top_metal.py $(G110_GDS) $(G110_TOP_METAL_DIR)/good --threads $(THREADS)
G110_TOP_METAL_BAD_RUN := if $(GDS_PYTHON) flow/top_metal.py $(G110_GDS) $(G110_TOP_METAL_DIR)/bad --bad --threads $(THREADS) \
  > $(G110_TOP_METAL_DIR)/bad.txt 2>&1; then cat $(G110_TOP_METAL_DIR)/bad.txt; echo "g110-top-metal-bad: the copy passed"; exit 1; fi; \
  cat $(G110_TOP_METAL_DIR)/bad.txt; grep -q "^top_metal: own TM2.bR: .* 1 of them beside wide metal" $(G110_TOP_METAL_DIR)/bad.txt && \
  grep -q "^top_metal: FAIL 0 deck markers (none), 1 own TM2.bR markers" $(G110_TOP_METAL_DIR)/bad.txt && \
  echo "g110-top-metal-bad: the copy fails as it must, on the own TM2.bR measure alone"

.PHONY: g110-top-metal g110-top-metal-bad

g110-top-metal:
	$(call g110_built,$(G110_GDS),run make g110)
	$(call stage,$(G110_TOP_METAL_DIR)/good,$(G110_GDS) flow/top_metal.py,$(G110_TOP_METAL_DIR)/good/counts.txt,$(G110_TOP_METAL_RUN))
	@grep "^top_metal:" $(G110_TOP_METAL_DIR)/good/log.txt

g110-top-metal-bad:
	$(call g110_built,$(G110_GDS),run make g110)
	$(call stage,$(G110_TOP_METAL_DIR)/bad,$(G110_GDS) flow/top_metal.py,$(G110_TOP_METAL_DIR)/bad/counts.txt,$(G110_TOP_METAL_BAD_RUN))
	@grep "top.metal" $(G110_TOP_METAL_DIR)/bad/log.txt | tail -3

# The checks that run after the grade's sign-off
g110-report-checks: g110-netlist-checks g110-bench-checks g110-paths-checks
