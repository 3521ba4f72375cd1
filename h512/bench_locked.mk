# Locked bench on the derivative at H = 256
# The release 2.0 bench (the locked bench with the ECO 1, ECO 2 and grade patches, unchanged) runs on
# the derivative's RTL or final netlist at the grade's clocks and at the 99.93 MHz clocks. That bench
# never writes HARMONIC, so the chip stays at its reset value of 256. Included after h512/h512.mk,
# g110/g110.mk and g110/bench_9993.mk, whose model and bench listings it uses.

H512_BENCH_LOCKED_DIR := $(H512_DIR)/bench_locked

# Core periods; the bench takes the digitizer period as four thirds of each (9.091 and 10.007 ns)
H512_BENCH_LOCKED_PERIODS := 6.818 7.505

# Final netlist of the derivative, unless H512_BENCH_LOCKED_NETLIST names another
H512_BENCH_LOCKED_NETLIST ?= $(H512_DIR)/final/$(TOP).v

# Build the grade's bench once and run every plusargs entry of its design description at each core
# period, in at most THREADS runs at a time
# A run passes when it exits with 0 and its last line before the simulator's report is BENCH PASS,
# with no BENCH FAIL or simulator error. $(1) is the work folder, $(2) the design's files.
h512_bench_locked_run = rm -rf $(1) && mkdir -p $(1) || exit 1; start=$$SECONDS; \
  echo "h512-bench-locked: building the grade's bench on $$(echo $(2) | wc -w) design files, log in $(1)/build.log"; \
  models=$$($(BENCH_9993_MODELS) $(1)/models) || { echo "h512-bench-locked: FAIL no cell models"; exit 1; }; \
  bench=$$($(BENCH_9993_BENCH) $(G110_DESIGN) $(1)/plusargs.txt) || \
    { echo "h512-bench-locked: FAIL no bench in $(G110_DESIGN)"; exit 1; }; \
  $(VERILATE) --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -Mdir $(1)/obj -o bench $$bench $$models $(2) \
    > $(1)/build.log 2>&1 || { echo "h512-bench-locked: FAIL the bench did not build, see $(1)/build.log"; exit 1; }; \
  entries=$$(wc -l < $(1)/plusargs.txt); runs=0; \
  echo "h512-bench-locked: built in $$((SECONDS - start)) s, $$entries runs at each core period of $(H512_BENCH_LOCKED_PERIODS) ns"; \
  for period in $(H512_BENCH_LOCKED_PERIODS); do \
    while read -r plusargs; do \
      runs=$$((runs + 1)); \
      name=$$(echo "$$plusargs" | grep -o 'test=[a-z_]*' | cut -d= -f2).$$period; \
      ( begin=$$SECONDS; log=$(1)/run.$$name.log; \
        $(1)/obj/bench $$plusargs +period_ns=$$period > $$log 2>&1; code=$$?; \
        if [ $$code = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
            ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
          echo "h512-bench-locked: $$name passed in $$((SECONDS - begin)) s"; \
        else \
          echo "h512-bench-locked: $$name FAILED in $$((SECONDS - begin)) s (exit code $$code):" \
            "$$(grep -m 1 'CHECK FAIL\|BENCH FAIL\|%Error' $$log)"; \
          touch $(1)/failed.$$name; \
        fi ) & \
      while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n; done; \
    done < $(1)/plusargs.txt; \
  done; \
  wait; \
  logs=$$(ls $(1)/run.*.log 2>/dev/null | wc -l); failed=$$(ls $(1)/failed.* 2>/dev/null | wc -l); \
  if [ $$entries = 0 ] || [ $$logs != $$runs ] || [ $$failed != 0 ]; then \
    echo "h512-bench-locked: FAIL $$failed of $$runs runs failed, $$logs logs, see $(1)"; exit 1; \
  fi; \
  echo "h512-bench-locked: all $$runs runs passed in $$((SECONDS - start)) s"

.PHONY: h512-bench-locked h512-bench-locked-netlist h512-bench-locked-bad

# Derivative's RTL
h512-bench-locked: $(G110_DESIGN) $(H512_DESIGN)
	@$(call h512_bench_locked_run,$(H512_BENCH_LOCKED_DIR)/rtl,$(H512_RTL))

# Netlist
h512-bench-locked-netlist: $(G110_DESIGN)
	@test -s $(H512_BENCH_LOCKED_NETLIST) || \
	  { echo "h512-bench-locked-netlist: no netlist $(H512_BENCH_LOCKED_NETLIST)"; exit 1; }
	@$(call h512_bench_locked_run,$(H512_BENCH_LOCKED_DIR)/netlist,$(H512_BENCH_LOCKED_NETLIST))

# A copy of the derivative's RTL whose accumulators keep the old charge sums in the first turn of a
# period must fail, and every failed run first on a charge sum
H512_BENCH_LOCKED_BAD_DIR := $(H512_BENCH_LOCKED_DIR)/bad

h512-bench-locked-bad: $(G110_DESIGN) $(H512_DESIGN)
	python3 tests/cases/g110/bench_fault.py $(H512_DIR)/rtl.f $(H512_BENCH_LOCKED_BAD_DIR)/rtl
	@echo "h512-bench-locked-bad: running the bench on the faulty copy, log in $(H512_BENCH_LOCKED_BAD_DIR)/run.log"
	@if ( $(call h512_bench_locked_run,$(H512_BENCH_LOCKED_BAD_DIR)/run,$$(cat $(H512_BENCH_LOCKED_BAD_DIR)/rtl/rtl.f)) ) \
	    > $(H512_BENCH_LOCKED_BAD_DIR)/run.log 2>&1; then \
	  echo "h512-bench-locked-bad: the faulty copy passed, see $(H512_BENCH_LOCKED_BAD_DIR)/run.log"; exit 1; \
	elif ! grep -q "FAILED.*charge sum" $(H512_BENCH_LOCKED_BAD_DIR)/run.log || \
	    grep "FAILED" $(H512_BENCH_LOCKED_BAD_DIR)/run.log | grep -qv "charge sum"; then \
	  echo "h512-bench-locked-bad: the faulty copy failed elsewhere, see $(H512_BENCH_LOCKED_BAD_DIR)/run.log"; exit 1; \
	else \
	  echo "h512-bench-locked-bad: the faulty copy fails as it must:"; \
	  grep "FAILED\|FAIL [0-9]" $(H512_BENCH_LOCKED_BAD_DIR)/run.log; \
	fi
