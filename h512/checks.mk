# Own checks of the release 3.0 derivative

# Checks of release 2.0 on the derivative's final chip, constraints and bench
# They read the layout stages as they stand and rebuild none of them, so run make h512-gds and make
# h512-extract first. Helpers are in h512/checks/.
H512_CAPTURE_SDC := constraints/h512_capture.sdc
H512_SIGNOFF_DIR ?= $(BUILD)/signoff/bbm_chip_h512
H512_SIGNOFF_REPORT = $(H512_SIGNOFF_DIR)/report.json
H512_CHECK_HELPERS := h512/checks
H512_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bring the parasitics up to the final layout's content first, so that a check never times another layout
h512_extracted = @$(MAKE) --no-print-directory h512-extract

.PHONY: h512-check-stream h512-check-stream-bad h512-check-floorplan-final h512-check-netlist h512-scan-xcheck \
  h512-power-windows h512-power-ratio h512-power-bad h512-netlist-checks h512-bench-checks h512-check-scripts \
  h512-worst-paths h512-worst-paths-bad h512-fill-coupling h512-fill-coupling-bad h512-paths-checks h512-enables \
  h512-check-spares h512-check-spares-bad h512-paths-20 h512-paths-20-bad h512-power-table h512-power-table-bad \
  h512-power-locked h512-power-checks h512-checks h512-report-checks signoff-h512

# Stream table at every corner, with the output setup at slow and hold at fast, as for 2.0
h512-check-stream: h512-clock-report
	python3 g110/check_stream.py $(H512_CLOCK_DIR)

# Copies without a figure and with a thin output slack must fail, each for its own reason
H512_STREAM_TABLE_BAD_DIR := $(H512_DIR)/clock/stream_bad

h512-check-stream-bad: h512-clock-report
	rm -rf $(H512_STREAM_TABLE_BAD_DIR)
	python3 g110/check_stream.py $(H512_CLOCK_DIR) --make-bad $(H512_STREAM_TABLE_BAD_DIR)
	@cases=$$(cat $(H512_STREAM_TABLE_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "h512-check-stream-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  reason=$$(cat $(H512_STREAM_TABLE_BAD_DIR)/$$case/reason.txt); \
	  if python3 g110/check_stream.py $(H512_STREAM_TABLE_BAD_DIR)/$$case > $(H512_STREAM_TABLE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "h512-check-stream-bad: $$case passed, see $(H512_STREAM_TABLE_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -qxF -- "check_stream: FAIL $$reason" $(H512_STREAM_TABLE_BAD_DIR)/$$case.log || \
	      ! grep -q "FAIL 1 problems" $(H512_STREAM_TABLE_BAD_DIR)/$$case.log; then \
	    echo "h512-check-stream-bad: $$case did not fail on '$$reason' alone, see $(H512_STREAM_TABLE_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "h512-check-stream-bad: $$case fails as it must: $$reason"; \
	  fi; \
	done

# Floorplan, scan and layers of the final DEF on the derivative's outline, with a DEF that breaks the layers
# The copy carries signal wiring and a stray supply on TopMetal2 and must fail on exactly those findings.
H512_LAYERS_BAD_DIR := $(H512_CHECK_DIR)/bad_layers

h512-check-floorplan-final: $(H512_SCRIPTS)/stamp
	$(call g110_built,$(H512_FINAL_DEF),run make h512-final)
	$(H512_CHECK) $(H512_FINAL_DEF)
	python3 tests/cases/floorplan/bad_layers.py $(H512_FINAL_DEF) $(H512_LAYERS_BAD_DIR)
	@bad=$(H512_LAYERS_BAD_DIR); \
	if $(H512_CHECK) $$bad/bad_layers.def > $$bad/check.log; then \
	  echo "h512-check-floorplan-final: $$bad/bad_layers.def passed, see $$bad/check.log"; exit 1; \
	elif ! diff <(sort $$bad/expected.txt) <(grep ': FAIL' $$bad/check.log | grep -v ' problems in ' | sort) > $$bad/diff.txt; then \
	  echo "h512-check-floorplan-final: the bad layers did not fail as expected, see $$bad/diff.txt"; exit 1; \
	else \
	  echo "h512-check-floorplan-final: bad_layers.def fails as it must:"; grep ': FAIL' $$bad/check.log; \
	fi

# Scan shift through every chain and the reset check on the derivative's final netlist
# The database goes to the sub-make by its absolute path, which names no stage, so that the netlist
# is written from the final stage as it stands and no stage is rebuilt.
H512_CHECK_STAGE := h512_final
H512_NETLIST_CHECK_DIR := $(BUILD)/check/$(H512_CHECK_STAGE)
H512_CHECK_NETLIST := $(H512_NETLIST_CHECK_DIR)/netlist.v
H512_CHECK_VARS = CHECK_STAGE=$(H512_CHECK_STAGE) CHECK_DB=$(abspath $(H512_FINAL_DB)) \
  CHECK_SPEF=$(H512_EXTRACT_DIR)/typ.spef SCAN_REPORT=$(H512_PLACE_DIR)/log.txt \
  XCHECK_RTL="--rtl-list $(H512_DIR)/rtl.f" FUNC_SDC=$(H512_SDC)

h512-check-netlist:
	$(call g110_built,$(H512_FINAL_DB) $(H512_PLACE_DIR)/log.txt $(H512_DIR)/rtl.f,run make h512-final)
	$(MAKE) check-netlist $(H512_CHECK_VARS)

h512-scan-xcheck: h512-check-netlist
	$(MAKE) scan scan-bad xcheck xcheck-bad $(H512_CHECK_VARS)

# Idle power ratio at the grade's clocks
# The derivative's bench runs the workload and idle entries of its design description, the workload
# at H = 512 as for the power goal. The windows are kept while the netlist and bench stay as they are.
H512_POWER_DIR := $(H512_NETLIST_CHECK_DIR)/power
H512_POWER_WINDOWS := $(H512_POWER_DIR)/windows.txt
H512_POWER_BAD_DIR := $(H512_NETLIST_CHECK_DIR)/power_bad
H512_ACTIVITY := $(H512_CHECK_HELPERS)/activity.py
H512_ACTIVITY_INPUTS = $(H512_CHECK_NETLIST) $(H512_DESIGN) $(H512_ACTIVITY) $(wildcard $(H512_SRC)/tb/*) \
  $(wildcard tests/power/*.py tests/power/*.cpp tests/netlist/*.py tests/netlist/*.v) tools/tools.mk
H512_POWER_RUN = env BBM_DESIGN=$(H512_FINAL_DB) BBM_SPEF=$(H512_EXTRACT_DIR)/typ.spef BBM_SDC=$(H512_SDC) BBM_THREADS=$(THREADS)

h512-power-windows: h512-check-netlist
	$(call g110_built,$(H512_DESIGN),run make h512-src)
	$(call stage,$(H512_POWER_DIR),$(H512_ACTIVITY_INPUTS),$(H512_POWER_WINDOWS),$(CHECK_TOOLS) python3 $(H512_ACTIVITY) $(H512_CHECK_NETLIST) --design $(H512_DESIGN) --build $(H512_POWER_DIR))

h512-power-ratio: h512-power-windows
	$(h512_extracted)
	$(H512_POWER_RUN) BBM_WINDOWS=$(H512_POWER_WINDOWS) BBM_OUT=$(H512_POWER_DIR) $(PNR) -exit flow/power_ratio.tcl

# Idle activity in both windows, and dumps of the ports alone, must fail
h512-power-bad: h512-power-windows
	$(h512_extracted)
	python3 tests/cases/power/bad_windows.py $(H512_POWER_WINDOWS) $(H512_POWER_BAD_DIR)
	@for case in same thin; do \
	  if $(H512_POWER_RUN) BBM_WINDOWS=$(H512_POWER_BAD_DIR)/$$case.txt BBM_OUT=$(H512_POWER_BAD_DIR)/$$case \
	      $(PNR) -exit flow/power_ratio.tcl > $(H512_POWER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "h512-power-bad: the $$case windows passed, see $(H512_POWER_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -q "power: FAIL" $(H512_POWER_BAD_DIR)/$$case.log; then \
	    echo "h512-power-bad: the $$case windows did not reach the check, see $(H512_POWER_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "h512-power-bad: the $$case windows fail as they must:"; grep "power: FAIL" $(H512_POWER_BAD_DIR)/$$case.log; \
	  fi; \
	done

h512-netlist-checks: h512-scan-xcheck h512-power-ratio h512-power-bad

# Gate probes on the derivative's RTL at its clocks, from h512/probes.mk
# signoff-h512 runs them among the function checks, ahead of sign-off.
h512-bench-checks: h512-gate-probes h512-gate-probes-bad

# Report scripts that time the capture mode too
H512_CHECK_SCRIPTS := $(H512_DIR)/check_scripts

h512-check-scripts: $(H512_CHECK_SCRIPTS)/stamp

$(H512_CHECK_SCRIPTS)/stamp: $(H512_SCRIPTS)/stamp FORCE
	$(call stage,$(H512_DIR)/check_scripts_stamp,$(H512_SCRIPT_SOURCES) $(H512_CHECK_HELPERS)/derive_checks.py,$(H512_CHECK_SCRIPTS)/stamp,python3 $(H512_CHECK_HELPERS)/derive_checks.py $(H512_SCRIPTS) $(H512_CHECK_SCRIPTS) && touch $(H512_CHECK_SCRIPTS)/stamp)

# Worst setup and hold paths of the three modes, each corner in its own session, against the sign-off report
H512_WORST_DIR := $(H512_DIR)/worst_paths
H512_WORST_PATHS = $(PNR) -exit $(H512_CHECK_SCRIPTS)/flow/worst_paths.tcl
H512_FILL_MARGIN = python3 $(H512_CHECK_SCRIPTS)/flow/fill_margin.py
H512_PATHS_ENV = env BBM_IN=$(H512_FINAL_DB) BBM_SDC=$(H512_SDC) BBM_SHIFT_SDC=$(SHIFT_SDC) \
  BBM_CAPTURE_SDC=$(H512_CAPTURE_SDC) BBM_THREADS=$(THREADS) BBM_PNR="$(PNR)"
# $(1) parasitics folder
h512_spefs = BBM_SPEF_SLOW=$(1)/slow.spef BBM_SPEF_TYP=$(1)/typ.spef BBM_SPEF_FAST=$(1)/fast.spef

h512-worst-paths: $(H512_CHECK_SCRIPTS)/stamp
	$(call g110_built,$(H512_FINAL_DB) $(addprefix $(H512_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),run make h512-backend)
	$(call g110_built,$(H512_SIGNOFF_REPORT),run the sign-off of $(H512_CONFIG))
	$(h512_extracted)
	@mkdir -p $(H512_WORST_DIR)
	$(H512_PATHS_ENV) $(call h512_spefs,$(H512_EXTRACT_DIR)) BBM_REFERENCE=$(H512_SIGNOFF_REPORT) BBM_OUT=$(H512_WORST_DIR) \
	  $(H512_WORST_PATHS) 2>&1 | tee $(H512_WORST_DIR)/log.txt

# A missing fast SPEF, one that annotates a single net, and functional and capture constraints without
# clocks must fail
# The capture case runs the capture sessions alone.
H512_WORST_BAD_DIR := $(H512_WORST_DIR)/bad

h512-worst-paths-bad: $(H512_CHECK_SCRIPTS)/stamp
	$(call g110_built,$(H512_FINAL_DB) $(addprefix $(H512_EXTRACT_DIR)/,slow.spef typ.spef fast.spef),run make h512-backend)
	$(h512_extracted)
	@rm -rf $(H512_WORST_BAD_DIR) && mkdir -p $(H512_WORST_BAD_DIR)
	@for case in missing one_net; do \
	  if $(H512_PATHS_ENV) BBM_SPEF_SLOW=$(H512_EXTRACT_DIR)/slow.spef BBM_SPEF_TYP=$(H512_EXTRACT_DIR)/typ.spef \
	      BBM_SPEF_FAST=$(PATHS_CASES)/$$case.spef BBM_OUT=$(H512_WORST_BAD_DIR)/$$case $(H512_WORST_PATHS) \
	      > $(H512_WORST_BAD_DIR)/$$case.log 2>&1; then \
	    echo "h512-worst-paths-bad: the $$case fast SPEF passed, see $(H512_WORST_BAD_DIR)/$$case.log"; exit 1; \
	  elif ! grep -q "no parasitics at\|without parasitics" $(H512_WORST_BAD_DIR)/$$case.log \
	      $(H512_WORST_BAD_DIR)/$$case/func_fast.log 2>/dev/null; then \
	    echo "h512-worst-paths-bad: the $$case fast SPEF failed elsewhere, see $(H512_WORST_BAD_DIR)/$$case.log"; exit 1; \
	  else \
	    echo "h512-worst-paths-bad: the $$case fast SPEF fails as it must:"; \
	    grep -h "no parasitics at\|without parasitics" $(H512_WORST_BAD_DIR)/$$case.log \
	      $(H512_WORST_BAD_DIR)/$$case/func_fast.log 2>/dev/null | head -1; \
	  fi; \
	done
	@for mode in func capture; do \
	  case $$mode in \
	    func) sdc="BBM_SDC=$(PATHS_CASES)/no_clocks.sdc";; \
	    capture) sdc="BBM_CAPTURE_SDC=$(PATHS_CASES)/no_clocks.sdc BBM_MODES=capture";; \
	  esac; \
	  if $(H512_PATHS_ENV) $$sdc $(call h512_spefs,$(H512_EXTRACT_DIR)) BBM_OUT=$(H512_WORST_BAD_DIR)/no_clocks_$$mode \
	      $(H512_WORST_PATHS) > $(H512_WORST_BAD_DIR)/no_clocks_$$mode.log 2>&1; then \
	    echo "h512-worst-paths-bad: the $$mode constraints without clocks passed, see $(H512_WORST_BAD_DIR)/no_clocks_$$mode.log"; exit 1; \
	  elif ! grep -q "paths found" $(H512_WORST_BAD_DIR)/no_clocks_$$mode/$${mode}_slow.log; then \
	    echo "h512-worst-paths-bad: the $$mode constraints without clocks failed elsewhere, see $(H512_WORST_BAD_DIR)/no_clocks_$$mode.log"; exit 1; \
	  else \
	    echo "h512-worst-paths-bad: the $$mode constraints without clocks fail as they must:"; \
	    grep -h "paths found" $(H512_WORST_BAD_DIR)/no_clocks_$$mode/$${mode}_slow.log; \
	  fi; \
	done

# Coupling of the metal fill, from an extraction with the fill shapes of the stream as one grounded net
H512_FILL_COUPLING_DIR := $(H512_DIR)/fill_coupling

h512-fill-coupling: h512-worst-paths
	$(call g110_built,$(H512_GDS),run make h512-gds)
	@mkdir -p $(H512_FILL_COUPLING_DIR)
	env BBM_GDS=$(H512_GDS) BBM_DEF=$(H512_FINAL_DEF) BBM_FILLED_DEF=$(H512_FILL_COUPLING_DIR)/filled.def $(GDS_PYTHON) flow/fill_def.py
	env BBM_DEF=$(H512_FILL_COUPLING_DIR)/filled.def BBM_VIEWS=$(H512_FINAL_DIR)/views.txt BBM_OUT=$(H512_FILL_COUPLING_DIR)/spef \
	  $(EXTRACT) flow/extract.tcl
	@mkdir -p $(H512_FILL_COUPLING_DIR)/paths
	$(H512_PATHS_ENV) $(call h512_spefs,$(H512_FILL_COUPLING_DIR)/spef) BBM_OUT=$(H512_FILL_COUPLING_DIR)/paths \
	  $(H512_WORST_PATHS) 2>&1 | tee $(H512_FILL_COUPLING_DIR)/paths/log.txt
	$(H512_FILL_MARGIN) $(H512_WORST_DIR)/worst_paths.txt $(H512_FILL_COUPLING_DIR)/paths/worst_paths.txt | \
	  tee $(H512_FILL_COUPLING_DIR)/margin.txt

# The stream before fill has no fill to add, and reports without their table rows or without the
# capture rows must be refused
h512-fill-coupling-bad: $(H512_CHECK_SCRIPTS)/stamp
	$(call g110_built,$(H512_MERGED_GDS) $(H512_WORST_DIR)/worst_paths.txt,run make h512-gds h512-worst-paths)
	@mkdir -p $(H512_FILL_COUPLING_DIR)/bad
	@if env BBM_GDS=$(H512_MERGED_GDS) BBM_DEF=$(H512_FINAL_DEF) BBM_FILLED_DEF=$(H512_FILL_COUPLING_DIR)/bad/filled.def \
	    $(GDS_PYTHON) flow/fill_def.py > $(H512_FILL_COUPLING_DIR)/bad/unfilled.log 2>&1; then \
	  echo "h512-fill-coupling-bad: the stream without fill passed, see $(H512_FILL_COUPLING_DIR)/bad/unfilled.log"; exit 1; \
	elif ! grep -q "fill_def: FAIL .* has no fill on" $(H512_FILL_COUPLING_DIR)/bad/unfilled.log; then \
	  echo "h512-fill-coupling-bad: the stream without fill failed elsewhere, see $(H512_FILL_COUPLING_DIR)/bad/unfilled.log"; exit 1; \
	else \
	  echo "h512-fill-coupling-bad: the stream without fill fails as it must:"; grep "fill_def: FAIL" $(H512_FILL_COUPLING_DIR)/bad/unfilled.log; \
	fi
	grep -v '^capture ' $(H512_WORST_DIR)/worst_paths.txt > $(H512_FILL_COUPLING_DIR)/bad/no_capture.txt
	@for report in $(PATHS_CASES)/no_rows.txt $(H512_FILL_COUPLING_DIR)/bad/no_capture.txt; do \
	  log=$(H512_FILL_COUPLING_DIR)/bad/$$(basename $$report .txt).log; \
	  if $(H512_FILL_MARGIN) $(H512_WORST_DIR)/worst_paths.txt $$report > $$log 2>&1; then \
	    echo "h512-fill-coupling-bad: $$report passed, see $$log"; exit 1; \
	  elif ! grep -q "fill_margin: FAIL .* of the 9 mode and corner rows" $$log; then \
	    echo "h512-fill-coupling-bad: $$report failed elsewhere, see $$log"; exit 1; \
	  else \
	    echo "h512-fill-coupling-bad: $$report fails as it must:"; grep "fill_margin: FAIL" $$log; \
	  fi; \
	done

h512-paths-checks: h512-worst-paths h512-worst-paths-bad h512-fill-coupling h512-fill-coupling-bad

# Clock edges of every leaf gate in the workload window at H = 512, with an enable tied high and a stuck gate
h512-enables:
	$(call g110_built,$(H512_FINAL_NETLIST),run make h512-final)
	$(call g110_built,$(H512_DESIGN),run make h512-src)
	$(MAKE) lp-enables lp-enables-bad LP_FINAL_NETLIST=$(H512_FINAL_NETLIST) LP_DESIGN=$(H512_DESIGN) \
	  ENABLES_DIR=$(H512_DIR)/enables

# Spare table of the derivative, each spare flip-flop within 100 um of its island, and copies of its
# layout and tables that the checks must refuse
H512_SPARES_CHECK_DIR := $(H512_CHECK_DIR)/spares
H512_SPARES_CHECK_VARS = SP_FINAL_DEF=$(H512_FINAL_DEF) SP_SPARES_DIR=$(H512_SPARES_DIR) SP_CHECK_DIR=$(H512_SPARES_CHECK_DIR)
H512_SPARE_REACH := python3 $(H512_CHECK_HELPERS)/spare_reach.py --lef $(H512_CELL_LEF)
H512_SPARE_REACH_BAD_DIR := $(H512_SPARES_CHECK_DIR)/reach_bad

h512-check-spares:
	$(call g110_built,$(H512_FINAL_DEF) $(H512_SPARES_DIR)/cells.tsv $(H512_SPARES_DIR)/islands.tsv,run make h512-final)
	$(MAKE) sp-check-spares $(H512_SPARES_CHECK_VARS)
	$(H512_SPARE_REACH) $(H512_FINAL_DEF) --spares $(H512_SPARES_DIR)

h512-check-spares-bad:
	$(call g110_built,$(H512_FINAL_DEF) $(H512_SPARES_DIR)/cells.tsv $(H512_SPARES_DIR)/islands.tsv,run make h512-final)
	$(MAKE) sp-check-spares-bad $(H512_SPARES_CHECK_VARS)
	$(H512_SPARE_REACH) $(H512_FINAL_DEF) --spares $(H512_SPARES_DIR) --make-bad $(H512_SPARE_REACH_BAD_DIR)
	@for case in $$(cat $(H512_SPARE_REACH_BAD_DIR)/cases.txt); do \
	  folder=$(H512_SPARE_REACH_BAD_DIR)/$$case; \
	  reason=$$(cat $$folder/reason.txt); \
	  if $(H512_SPARE_REACH) $$folder/spares.def --spares $$folder > $$folder.log 2>&1; then \
	    echo "h512-check-spares-bad: $$case passed, see $$folder.log"; exit 1; \
	  elif ! grep -qx "spare_reach: FAIL $$reason" $$folder.log; then \
	    echo "h512-check-spares-bad: $$case did not fail on '$$reason', see $$folder.log"; exit 1; \
	  else \
	    echo "h512-check-spares-bad: $$case fails as it must: $$(grep -m 1 -x "spare_reach: FAIL $$reason" $$folder.log)"; \
	  fi; \
	done

# Enable and swap paths against those of release 2.0, at slow and fast
# Both chips are timed with their own constraints and parasitics. The header path is taken through
# the D pin of ended_mark_error, as for 2.0 against 1.3.
H512_PATHS_20_DIR := $(H512_DIR)/paths_20

h512-paths-20:
	$(call g110_built,$(H512_FINAL_DB) $(H512_EXTRACT_DIR)/slow.spef $(H512_EXTRACT_DIR)/fast.spef,run make h512-backend)
	$(call g110_built,$(G110_FINAL_DB) $(G110_EXTRACT_DIR)/slow.spef $(G110_EXTRACT_DIR)/fast.spef,run make g110)
	$(h512_extracted)
	rm -rf $(H512_PATHS_20_DIR)/base $(H512_PATHS_20_DIR)/derivative
	@mkdir -p $(H512_PATHS_20_DIR)
	@for corner in slow fast; do \
	  echo "h512-paths-20: timing release 2.0 and the derivative at $$corner"; \
	  $(call g110_paths_run,$(G110_SDC),$(G110_FINAL_DB),$(G110_EXTRACT_DIR),$(H512_PATHS_20_DIR)/base) \
	    > $(H512_PATHS_20_DIR)/base_$$corner.log 2>&1 || \
	    { echo "h512-paths-20: release 2.0 at $$corner failed, see $(H512_PATHS_20_DIR)/base_$$corner.log"; exit 1; }; \
	  $(call g110_paths_run,$(H512_SDC),$(H512_FINAL_DB),$(H512_EXTRACT_DIR),$(H512_PATHS_20_DIR)/derivative) \
	    > $(H512_PATHS_20_DIR)/derivative_$$corner.log 2>&1 || \
	    { echo "h512-paths-20: the derivative at $$corner failed, see $(H512_PATHS_20_DIR)/derivative_$$corner.log"; exit 1; }; \
	done
	python3 flow/eco_compare.py $(H512_PATHS_20_DIR)/base $(H512_PATHS_20_DIR)/derivative | tee $(H512_PATHS_20_DIR)/compare.txt

# A missing base report, a report short of its rows and one with a failing path must all fail
H512_PATHS_20_BAD_DIR := $(H512_PATHS_20_DIR)/bad

h512-paths-20-bad: h512-paths-20
	rm -rf $(H512_PATHS_20_BAD_DIR)
	mkdir -p $(H512_PATHS_20_BAD_DIR)/missing $(H512_PATHS_20_BAD_DIR)/short $(H512_PATHS_20_BAD_DIR)/failing
	head -n 5 $(H512_PATHS_20_DIR)/derivative/paths_slow.txt > $(H512_PATHS_20_BAD_DIR)/short/paths_slow.txt
	cp $(H512_PATHS_20_DIR)/derivative/paths_fast.txt $(H512_PATHS_20_BAD_DIR)/short
	cp $(H512_PATHS_20_DIR)/derivative/paths_*.txt $(H512_PATHS_20_BAD_DIR)/failing
	sed -i -E 's/^(into the swap registers +slow +setup +)-?[0-9]+\.[0-9]+/\1  -0.050/' \
	  $(H512_PATHS_20_BAD_DIR)/failing/paths_slow.txt
	@for name in missing short failing; do \
	  case $$name in \
	    missing) base=$(H512_PATHS_20_BAD_DIR)/missing; after=$(H512_PATHS_20_DIR)/derivative; \
	      expected="eco paths: FAIL .*/paths_slow.txt is missing";; \
	    short) base=$(H512_PATHS_20_DIR)/base; after=$(H512_PATHS_20_BAD_DIR)/short; \
	      expected="eco paths: FAIL .* holds 19 of the 28 group, corner and check rows";; \
	    failing) base=$(H512_PATHS_20_DIR)/base; after=$(H512_PATHS_20_BAD_DIR)/failing; \
	      expected="eco paths: FAIL into the swap registers misses setup at slow by 0.050 ns";; \
	  esac; \
	  if python3 flow/eco_compare.py $$base $$after > $(H512_PATHS_20_BAD_DIR)/$$name.log 2>&1; then \
	    echo "h512-paths-20-bad: the $$name report passed, see $(H512_PATHS_20_BAD_DIR)/$$name.log"; exit 1; \
	  elif ! grep -q "$$expected" $(H512_PATHS_20_BAD_DIR)/$$name.log; then \
	    echo "h512-paths-20-bad: the $$name report failed elsewhere, see $(H512_PATHS_20_BAD_DIR)/$$name.log"; exit 1; \
	  else \
	    echo "h512-paths-20-bad: the $$name report fails as it must: $$(grep -m 1 'eco paths: FAIL' $(H512_PATHS_20_BAD_DIR)/$$name.log)"; \
	  fi; \
	done

# Power by group against release 2.0 on the sustained workload at H = 512, from the sign-off runs
# The tables of flow/power_table.py come first, then the groups of the derivative's power goal.
H512_POWER_TABLE_DIR := $(H512_DIR)/power_table
G110_SIGNOFF_DIR ?= $(BUILD)/signoff/bbm_chip_g110
H512_POWER_TABLE_INPUTS = $(G110_SIGNOFF_DIR)/power/instances.tsv $(G110_FINAL_NETLIST) \
  $(H512_SIGNOFF_DIR)/power/instances.tsv $(H512_FINAL_NETLIST)

h512-power-table:
	$(call g110_built,$(G110_SIGNOFF_DIR)/power/instances.tsv $(G110_SIGNOFF_DIR)/report.json,run the sign-off of $(G110_CONFIG))
	$(call g110_built,$(H512_SIGNOFF_DIR)/power/instances.tsv $(H512_SIGNOFF_REPORT),run the sign-off of $(H512_CONFIG))
	python3 flow/power_table.py $(wordlist 1,2,$(H512_POWER_TABLE_INPUTS)) --after $(wordlist 3,4,$(H512_POWER_TABLE_INPUTS)) \
	  --out $(H512_POWER_TABLE_DIR)/h512
	python3 $(H512_CHECK_HELPERS)/power_groups.py $(H512_POWER_TABLE_INPUTS) --out $(H512_POWER_TABLE_DIR)/h512 \
	  --title "Power by group on the sustained workload, release 2.0 at H = 256 and the derivative at H = 512"

# Bad copies of the derivative's sign-off report must fail the table, and so must the two chips swapped
h512-power-table-bad:
	$(call g110_built,$(H512_SIGNOFF_DIR)/power/instances.tsv $(H512_SIGNOFF_REPORT),run the sign-off of $(H512_CONFIG))
	python3 tests/cases/power_table/make_bad.py $(H512_SIGNOFF_DIR) $(H512_FINAL_NETLIST) $(H512_POWER_TABLE_DIR)/bad
	@log=$(H512_POWER_TABLE_DIR)/bad/swapped.log; \
	if python3 $(H512_CHECK_HELPERS)/power_groups.py $(wordlist 3,4,$(H512_POWER_TABLE_INPUTS)) \
	    $(wordlist 1,2,$(H512_POWER_TABLE_INPUTS)) --out $(H512_POWER_TABLE_DIR)/bad/swapped > $$log 2>&1; then \
	  echo "h512-power-table-bad: the swapped chips passed, see $$log"; exit 1; \
	elif ! grep -q "power_groups: FAIL macro .* is a memory half, in the chip given as release 2.0" $$log; then \
	  echo "h512-power-table-bad: the swapped chips failed elsewhere, see $$log"; exit 1; \
	else \
	  echo "h512-power-table-bad: the swapped chips fail as they must: $$(grep 'power_groups: FAIL' $$log)"; \
	fi

# The same on the locked workload at H = 256
# Release 2.0's bench runs its workload on both final netlists, and the power of every instance comes
# from the same script at the typical corner for both, so that the two columns differ by the chips
# alone. The script's totals are not sign-off's power figure.
H512_LOCKED_DIR := $(H512_POWER_TABLE_DIR)/locked
H512_LOCKED_ACTIVITY := $(H512_SCRIPTS)/tests/power/run_activity.py
H512_INSTANCE_POWER := $(PNR) -exit $(H512_CHECK_HELPERS)/instance_power.tcl
# $(1) chip, $(2) its netlist
h512_locked_activity = $(call stage,$(H512_LOCKED_DIR)/$(1)/activity,$(2) $(G110_DESIGN) $(H512_LOCKED_ACTIVITY) $(wildcard $(G110_SRC)/tb/*) tools/tools.mk,$(H512_LOCKED_DIR)/$(1)/activity/windows.txt,env BBM_BENCH_DESIGN=$(G110_DESIGN) $(CHECK_TOOLS) python3 $(H512_LOCKED_ACTIVITY) $(2) --build $(H512_LOCKED_DIR)/$(1)/activity)
H512_LOCKED_INPUTS = $(H512_LOCKED_DIR)/release_2.0/power/instances.tsv $(G110_FINAL_NETLIST) \
  $(H512_LOCKED_DIR)/derivative/power/instances.tsv $(H512_FINAL_NETLIST)

h512-power-locked: $(H512_SCRIPTS)/stamp
	$(call g110_built,$(G110_FINAL_DB) $(G110_FINAL_NETLIST) $(G110_EXTRACT_DIR)/typ.spef $(G110_DESIGN),run make g110)
	$(call g110_built,$(H512_FINAL_NETLIST),run make h512-final)
	$(h512_extracted)
	$(call h512_locked_activity,release_2.0,$(G110_FINAL_NETLIST))
	$(call h512_locked_activity,derivative,$(H512_FINAL_NETLIST))
	env BBM_DESIGN=$(G110_FINAL_DB) BBM_SPEF=$(G110_EXTRACT_DIR)/typ.spef BBM_SDC=$(G110_SDC) \
	  BBM_WINDOWS=$(H512_LOCKED_DIR)/release_2.0/activity/windows.txt BBM_OUT=$(H512_LOCKED_DIR)/release_2.0 \
	  BBM_THREADS=$(THREADS) $(H512_INSTANCE_POWER)
	$(H512_POWER_RUN) BBM_WINDOWS=$(H512_LOCKED_DIR)/derivative/activity/windows.txt BBM_OUT=$(H512_LOCKED_DIR)/derivative \
	  $(H512_INSTANCE_POWER)
	python3 flow/power_table.py $(wordlist 1,2,$(H512_LOCKED_INPUTS)) --after $(wordlist 3,4,$(H512_LOCKED_INPUTS)) \
	  --out $(H512_LOCKED_DIR)
	python3 $(H512_CHECK_HELPERS)/power_groups.py $(H512_LOCKED_INPUTS) --out $(H512_LOCKED_DIR) \
	  --title "Power by group on the locked workload at H = 256"

h512-power-checks: h512-power-table h512-power-table-bad h512-power-locked

# Every own check of the derivative that needs no sign-off report
h512-checks: h512-check-clock h512-check-clock-bad h512-check-stream h512-check-stream-bad h512-check-floorplan \
  h512-check-floorplan-bad h512-check-floorplan-final h512-enables h512-check-spares h512-check-spares-bad \
  h512-paths-20 h512-paths-20-bad h512-slits h512-slits-bad \
  h512-top-metal h512-top-metal-bad

# The kit's slit rules over the whole die
# Sign-off leaves the kit's extra rules out of this chip's runs, as at a release above 10,000 cells,
# and with them the slit rules; flow/slits.py runs the kit's extra deck on the chip's metal layers
# and fails on any slit marker. The bad copy adds a 40 um TopMetal2 square and must fail on
# Slt.c.TM2 alone, with one marker.
H512_SLITS_DIR := $(H512_DIR)/slits
H512_SLITS_RUN := $(GDS_PYTHON) flow/slits.py $(H512_GDS) $(H512_SLITS_DIR)/good --threads $(THREADS)
H512_SLITS_BAD_RUN := if $(GDS_PYTHON) flow/slits.py $(H512_GDS) $(H512_SLITS_DIR)/bad --bad --threads $(THREADS) \
  > $(H512_SLITS_DIR)/bad.txt 2>&1; then cat $(H512_SLITS_DIR)/bad.txt; echo "h512-slits-bad: the copy passed"; exit 1; fi; \
  cat $(H512_SLITS_DIR)/bad.txt; grep -q "^slits: Slt.c.TM2: 1 markers" $(H512_SLITS_DIR)/bad.txt && \
  grep -q "^slits: FAIL 1 markers of 1 slit rules" $(H512_SLITS_DIR)/bad.txt && \
  echo "h512-slits-bad: the copy fails as it must, on Slt.c.TM2 alone"

.PHONY: h512-slits h512-slits-bad

h512-slits:
	$(call g110_built,$(H512_GDS),run make h512-gds)
	$(call stage,$(H512_SLITS_DIR)/good,$(H512_GDS) flow/slits.py,$(H512_SLITS_DIR)/good/counts.txt,$(H512_SLITS_RUN))
	@grep "^slits:" $(H512_SLITS_DIR)/good/log.txt

h512-slits-bad:
	$(call g110_built,$(H512_GDS),run make h512-gds)
	$(call stage,$(H512_SLITS_DIR)/bad,$(H512_GDS) flow/slits.py,$(H512_SLITS_DIR)/bad/counts.txt,$(H512_SLITS_BAD_RUN))
	@grep "slits" $(H512_SLITS_DIR)/bad/log.txt | tail -3

# The kit's top-metal rules, recommended ones included, and TM2.bR by its text
# flow/top_metal.py runs the kit's main deck with its topmetal1, topvia2 and topmetal2 tables and
# the recommended rules on the chip's top metals, measures TM2.bR as its text states it, and fails
# on any marker of either. The bad copy adds two 10 um TopMetal2 bars 3 um apart over 70 um and
# must fail on the own TM2.bR measure alone, with one marker.
H512_TOP_METAL_DIR := $(H512_DIR)/top_metal
H512_TOP_METAL_RUN := $(GDS_PYTHON) flow/top_metal.py $(H512_GDS) $(H512_TOP_METAL_DIR)/good --threads $(THREADS)
H512_TOP_METAL_BAD_RUN := if $(GDS_PYTHON) flow/top_metal.py $(H512_GDS) $(H512_TOP_METAL_DIR)/bad --bad --threads $(THREADS) \
  > $(H512_TOP_METAL_DIR)/bad.txt 2>&1; then cat $(H512_TOP_METAL_DIR)/bad.txt; echo "h512-top-metal-bad: the copy passed"; exit 1; fi; \
  cat $(H512_TOP_METAL_DIR)/bad.txt; grep -q "^top_metal: own TM2.bR: .* 1 of them beside wide metal" $(H512_TOP_METAL_DIR)/bad.txt && \
  grep -q "^top_metal: FAIL 0 deck markers (none), 1 own TM2.bR markers" $(H512_TOP_METAL_DIR)/bad.txt && \
  echo "h512-top-metal-bad: the copy fails as it must, on the own TM2.bR measure alone"

.PHONY: h512-top-metal h512-top-metal-bad

h512-top-metal:
	$(call h512_built,$(H512_GDS),run make h512)
	$(call stage,$(H512_TOP_METAL_DIR)/good,$(H512_GDS) flow/top_metal.py,$(H512_TOP_METAL_DIR)/good/counts.txt,$(H512_TOP_METAL_RUN))
	@grep "^top_metal:" $(H512_TOP_METAL_DIR)/good/log.txt

h512-top-metal-bad:
	$(call h512_built,$(H512_GDS),run make h512)
	$(call stage,$(H512_TOP_METAL_DIR)/bad,$(H512_GDS) flow/top_metal.py,$(H512_TOP_METAL_DIR)/bad/counts.txt,$(H512_TOP_METAL_BAD_RUN))
	@grep "top.metal" $(H512_TOP_METAL_DIR)/bad/log.txt | tail -3

# The checks that run after the derivative's sign-off
h512-report-checks: h512-netlist-checks h512-paths-checks h512-power-checks

# Whole sign-off of the derivative, then its own checks
# The function checks and the checks that need no sign-off report come first. Those that read it run
# after a failed sign-off as well, and make then stops with its code. The layout files give no
# equivalence target for the final netlist, so the proofs cover the synthesized and placed netlists.
signoff-h512: h512-gds h512-extract
	$(MAKE) h512-model h512-cases-check h512-stream-proof h512-stream-proof-bad h512-bench-locked \
	  h512-bench-locked-netlist h512-bench-locked-bad h512-gate-probes h512-gate-probes-bad h512-resets-bench \
	  h512-resets-bench-bad h512-order-bench h512-order-bench-bad h512-equiv h512-checks
	status=0; signoff run $(H512_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) h512-report-checks && \
	exit $$status
