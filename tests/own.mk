# Netlist checks of a layout stage: scan shift, unknown outputs and idle power
# Included at the end of the Makefile, after tools/tools.mk and the stage variables.

# Stage under test and its database; give CHECK_SPEF once the stage has extracted parasitics
CHECK_STAGE ?= place
CHECK_DB ?= $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
CHECK_SPEF ?=
SCAN_REPORT ?= $(PLACE_DIR)/log.txt

CHECK_DIR := $(BUILD)/check/$(CHECK_STAGE)
CHECK_NETLIST := $(CHECK_DIR)/netlist.v
POWER_DIR := $(CHECK_DIR)/power
POWER_WINDOWS := $(POWER_DIR)/windows.txt
CHECK_TOOLS := env THREADS=$(THREADS) VERILATE="$(VERILATE)" CELL_MODELS="$(CELL_MODELS)" SIM="$(SIM)"
POWER_RUN = env BBM_DESIGN=$(CHECK_DB) BBM_SPEF=$(CHECK_SPEF) BBM_SDC=$(FUNC_SDC) BBM_THREADS=$(THREADS)

.PHONY: check-netlist scan scan-bad xcheck xcheck-bad power-ratio power-bad netlist-checks

netlist-checks: scan scan-bad xcheck xcheck-bad power-ratio power-bad

# Verilog netlist of the stage, written from its database
check-netlist: $(CHECK_NETLIST)

$(CHECK_NETLIST): $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	echo "read_db $(CHECK_DB)" > $(CHECK_DIR)/write.tcl
	echo "write_verilog $(CHECK_NETLIST)" >> $(CHECK_DIR)/write.tcl
	$(PNR) -exit $(CHECK_DIR)/write.tcl

# Scan shift through the three chains
scan: $(CHECK_NETLIST)
	$(CHECK_TOOLS) python3 tests/scan/run_scan.py $(CHECK_NETLIST) --build $(CHECK_DIR)/scan \
	  --report $(SCAN_REPORT) --table $(CHECK_DIR)/scan/chains.json --simulator-too

# A copy with chain 0 cut in the middle must fail in the shift itself
scan-bad: $(CHECK_NETLIST)
	python3 tests/cases/scan/break_chain.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_bad/cut.v \
	  --table $(CHECK_DIR)/scan_bad/good_chains.json
	@if $(CHECK_TOOLS) python3 tests/scan/run_scan.py $(CHECK_DIR)/scan_bad/cut.v --build $(CHECK_DIR)/scan_bad \
	    --expect $(CHECK_DIR)/scan_bad/good_chains.json > $(CHECK_DIR)/scan_bad/run.log 2>&1; then \
	  echo "scan-bad: the cut chain passed, see $(CHECK_DIR)/scan_bad/run.log"; exit 1; \
	elif ! grep -q "scan: chain 0: .* samples differ" $(CHECK_DIR)/scan_bad/sim.log; then \
	  echo "scan-bad: the shift of the cut chain did not run, see $(CHECK_DIR)/scan_bad/run.log"; exit 1; \
	else \
	  echo "scan-bad: the cut chain fails as it must:"; grep "samples differ\|samples match" $(CHECK_DIR)/scan_bad/sim.log; \
	fi

# Outputs known from the reset release, in the RTL and the netlist, and the RTL from random starts
# XCHECK_RTL names the RTL: design.json's, or a list of patched files.
XCHECK_RTL ?= --rtl

xcheck: $(CHECK_NETLIST)
	$(CHECK_TOOLS) python3 tests/xcheck/run_xcheck.py --build $(CHECK_DIR)/xcheck $(XCHECK_RTL) --two-state-too \
	  --netlist $(CHECK_NETLIST)

# Copies whose str_frame register has no reset must fail, and so must a random start of the RTL
# whose SPI frame mark has no clear
xcheck-bad: $(CHECK_NETLIST)
	python3 tests/cases/xcheck/make_broken.py --rtl $(CHECK_DIR)/xcheck_bad/copy \
	  --rtl-frame-mark $(CHECK_DIR)/xcheck_bad/frame_mark_copy \
	  --netlist $(CHECK_NETLIST) $(CHECK_DIR)/xcheck_bad/no_reset.v
	@for design in rtl netlist; do \
	  if [ $$design = rtl ]; then input="--rtl-list $(CHECK_DIR)/xcheck_bad/copy/rtl.f"; \
	  else input="--netlist $(CHECK_DIR)/xcheck_bad/no_reset.v"; fi; \
	  if $(CHECK_TOOLS) python3 tests/xcheck/run_xcheck.py --build $(CHECK_DIR)/xcheck_bad/$$design $$input \
	      > $(CHECK_DIR)/xcheck_bad/$$design.log 2>&1; then \
	    echo "xcheck-bad: the $$design copy passed, see $(CHECK_DIR)/xcheck_bad/$$design.log"; exit 1; \
	  elif ! grep -q "XCHECK FAIL" $(CHECK_DIR)/xcheck_bad/$$design/*.sim.log; then \
	    echo "xcheck-bad: the $$design copy did not run, see $(CHECK_DIR)/xcheck_bad/$$design.log"; exit 1; \
	  else \
	    echo "xcheck-bad: the $$design copy fails as it must:"; \
	    grep -m 2 "xcheck: FAIL\|failures" $(CHECK_DIR)/xcheck_bad/$$design/*.sim.log; \
	  fi; \
	done
	@if $(CHECK_TOOLS) python3 tests/xcheck/run_xcheck.py --build $(CHECK_DIR)/xcheck_bad/frame_mark \
	    --rtl-list $(CHECK_DIR)/xcheck_bad/frame_mark_copy/rtl.f --two-state-too > $(CHECK_DIR)/xcheck_bad/frame_mark.log 2>&1; then \
	  echo "xcheck-bad: the frame mark copy passed, see $(CHECK_DIR)/xcheck_bad/frame_mark.log"; exit 1; \
	elif ! grep -q "XCHECK FAIL" $(CHECK_DIR)/xcheck_bad/frame_mark/rtl.random*.log; then \
	  echo "xcheck-bad: the frame mark copy did not fail from a random start, see $(CHECK_DIR)/xcheck_bad/frame_mark.log"; exit 1; \
	else \
	  echo "xcheck-bad: the frame mark copy fails from random starts as it must:"; \
	  grep "random start .* FAILED" $(CHECK_DIR)/xcheck_bad/frame_mark.log; \
	fi

# Activity of the bench's workload and idle windows on the netlist
$(POWER_WINDOWS): $(CHECK_NETLIST) design.json tools/tools.mk $(wildcard tb/*.sv tb/*.svh) \
  $(wildcard tests/power/*.py tests/power/*.cpp tests/netlist/*.py tests/netlist/*.v)
	$(CHECK_TOOLS) python3 tests/power/run_activity.py $(CHECK_NETLIST) --build $(POWER_DIR)

# Idle standard-cell power against full load at the typical corner
power-ratio: $(POWER_WINDOWS)
	$(POWER_RUN) BBM_WINDOWS=$(POWER_WINDOWS) BBM_OUT=$(POWER_DIR) $(PNR) -exit flow/power_ratio.tcl

# Idle activity in both windows, and dumps of the ports alone, must fail
power-bad: $(POWER_WINDOWS)
	python3 tests/cases/power/bad_windows.py $(POWER_WINDOWS) $(CHECK_DIR)/power_bad
	@for case in same thin; do \
	  if $(POWER_RUN) BBM_WINDOWS=$(CHECK_DIR)/power_bad/$$case.txt BBM_OUT=$(CHECK_DIR)/power_bad/$$case \
	      $(PNR) -exit flow/power_ratio.tcl > $(CHECK_DIR)/power_bad/$$case.log 2>&1; then \
	    echo "power-bad: the $$case windows passed, see $(CHECK_DIR)/power_bad/$$case.log"; exit 1; \
	  elif ! grep -q "power: FAIL" $(CHECK_DIR)/power_bad/$$case.log; then \
	    echo "power-bad: the $$case windows did not reach the check, see $(CHECK_DIR)/power_bad/$$case.log"; exit 1; \
	  else \
	    echo "power-bad: the $$case windows fail as they must:"; grep "power: FAIL" $(CHECK_DIR)/power_bad/$$case.log; \
	  fi; \
	done
