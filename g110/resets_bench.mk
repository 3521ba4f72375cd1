# Bench cases of the reset mends
# On the copy without the mend that a case covers, each case must fail with its own message, and no
# other check may fail. The cases of g110/resets.patch fail without that patch, and those of
# g110/reset_order.patch without it alone. Included after g110/g110.mk and before h512/h512.mk, so the
# derivative's targets make its sources in their recipes.

RESETS_BENCH_PERIODS := 6.818 7.505
RESETS_BENCH_CASES := spi_reset=frame begun in rst_n taken in part|resets=realignment on a marker from before the lost words|faults=swap without OVERRUN at the start of a pipeline reset
ORDER_BENCH_CASES := access=sums of the period after a stopped swap|windows=realignment on a marker from before a receiver reset
RESETS_BENCH_SIM = env SIM="$(SIM)" python3 g110/bench_sim.py $(1) --jobs $(THREADS) \
  $(foreach period,$(RESETS_BENCH_PERIODS),--period $(period)) --out $(2)

G110_RESETS_DIR = $(G110_DIR)/resets_bench
H512_RESETS_DIR = $(H512_DIR)/resets_bench
G110_ORDER_DIR = $(G110_DIR)/order_bench
H512_ORDER_DIR = $(H512_DIR)/order_bench

# Design description with only the runs that hold the cases
# $(1) design description, $(2) the copy, $(3) the cases
resets_bench_runs = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  runs = [case.split("=")[0] for case in sys.argv[3].split("|")]; \
  design["bench"]["plusargs"] = [entry for entry in design["bench"]["plusargs"] if entry.split()[0][6:] in runs]; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1) $(2) '$(3)' && \
  echo "bench cases: $$(grep -c '"+test=' $(2)) runs from $(1)"

# Sources from the patch chain without some of the grade's patches, and their design description
# $(1) target name, $(2) folder, $(3) patches left out, $(4) the derivative's patches, if any
resets_bench_copy = rm -rf $(2) && mkdir -p $(2)/src/tests/cases/h512 && \
  cp --parents $(ECO1_COPIED) $(2)/src && \
  for patch in $(LP_PATCHES) $(ECO2_PATCHES) $(filter-out $(3),$(G110_PATCHES)) $(4); do \
    echo "$(1): applying $$patch"; \
    patch -d $(2)/src -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
  done && \
  $(if $(4),$(if $(H512_CASES),cp $(H512_CASES) $(2)/src/tests/cases/h512/ &&)) \
  python3 eco/design_json.py $(2)/src $(2)/design.json

# Judge the runs on the unmended sources: every run fails, only with the message of its own case
# $(1) target name, $(2) folder of the logs, $(3) log of the simulator script, $(4) the cases
resets_bench_judge = status=0; \
  if ! grep -q "bench sim: FAIL" $(3); then echo "$(1): the unmended sources did not fail, see $(3)"; status=1; fi; \
  IFS='|' read -ra cases <<< '$(4)'; \
  for case in "$${cases[@]}"; do \
    run=$${case%%=*}; message=$${case\#*=}; \
    for period in $(RESETS_BENCH_PERIODS); do \
      log=$(2)/$$run.$$period.log; \
      own=$$(grep -c "CHECK FAIL $$message:" $$log); \
      other=$$(grep "CHECK FAIL" $$log | grep -vc "CHECK FAIL $$message:"); \
      if [ "$$own" -gt 0 ] && [ "$$other" -eq 0 ] && grep -qx "BENCH FAIL" $$log; then \
        echo "$(1): $$run at $$period fails as it must, $$own checks '$$message'"; \
      else \
        echo "$(1): $$run at $$period gave $$own checks '$$message' and $$other others, see $$log"; status=1; \
      fi; \
    done; \
  done; \
  exit $$status

.PHONY: g110-resets-bench g110-resets-bench-bad h512-resets-bench h512-resets-bench-bad

g110-resets-bench: $(G110_DESIGN)
	mkdir -p $(G110_RESETS_DIR)
	@$(call resets_bench_runs,$(G110_DESIGN),$(G110_RESETS_DIR)/mended.json,$(RESETS_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(G110_RESETS_DIR)/mended.json,$(G110_RESETS_DIR)/mended)

# Sources of the grade without the reset mends, from the same patch chain
G110_UNMENDED = $(G110_RESETS_DIR)/unmended

g110-resets-bench-bad: FORCE
	@$(call resets_bench_copy,g110-resets-bench-bad,$(G110_UNMENDED),g110/resets.patch g110/reset_order.patch)
	@$(call resets_bench_runs,$(G110_UNMENDED)/design.json,$(G110_UNMENDED)/runs.json,$(RESETS_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(G110_UNMENDED)/runs.json,$(G110_UNMENDED)/logs) 2>&1 | tee $(G110_UNMENDED)/sim.log || true
	@$(call resets_bench_judge,g110-resets-bench-bad,$(G110_UNMENDED)/logs,$(G110_UNMENDED)/sim.log,$(RESETS_BENCH_CASES))

h512-resets-bench:
	$(MAKE) --no-print-directory h512-src
	mkdir -p $(H512_RESETS_DIR)
	@$(call resets_bench_runs,$(H512_DESIGN),$(H512_RESETS_DIR)/mended.json,$(RESETS_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(H512_RESETS_DIR)/mended.json,$(H512_RESETS_DIR)/mended)

# Sources of the derivative without the reset mends
# The derivative's RTL patch touches spi_slave.sv next to the mend, so g110/resets.patch does not come
# off build/h512/src in reverse. The copy is made from the chain without that patch instead.
H512_UNMENDED = $(H512_RESETS_DIR)/unmended

h512-resets-bench-bad: FORCE
	@$(call resets_bench_copy,h512-resets-bench-bad,$(H512_UNMENDED),g110/resets.patch g110/reset_order.patch,$(H512_PATCHES))
	@$(call resets_bench_runs,$(H512_UNMENDED)/design.json,$(H512_UNMENDED)/runs.json,$(RESETS_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(H512_UNMENDED)/runs.json,$(H512_UNMENDED)/logs) 2>&1 | tee $(H512_UNMENDED)/sim.log || true
	@$(call resets_bench_judge,h512-resets-bench-bad,$(H512_UNMENDED)/logs,$(H512_UNMENDED)/sim.log,$(RESETS_BENCH_CASES))

# Cases of the bank order and of the two resets together
# The unmended copies keep g110/resets.patch and leave out g110/reset_order.patch alone.
.PHONY: g110-order-bench g110-order-bench-bad h512-order-bench h512-order-bench-bad

g110-order-bench: $(G110_DESIGN)
	mkdir -p $(G110_ORDER_DIR)
	@$(call resets_bench_runs,$(G110_DESIGN),$(G110_ORDER_DIR)/mended.json,$(ORDER_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(G110_ORDER_DIR)/mended.json,$(G110_ORDER_DIR)/mended)

G110_ORDER_UNMENDED = $(G110_ORDER_DIR)/unmended

g110-order-bench-bad: FORCE
	@$(call resets_bench_copy,g110-order-bench-bad,$(G110_ORDER_UNMENDED),g110/reset_order.patch)
	@$(call resets_bench_runs,$(G110_ORDER_UNMENDED)/design.json,$(G110_ORDER_UNMENDED)/runs.json,$(ORDER_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(G110_ORDER_UNMENDED)/runs.json,$(G110_ORDER_UNMENDED)/logs) 2>&1 | tee $(G110_ORDER_UNMENDED)/sim.log || true
	@$(call resets_bench_judge,g110-order-bench-bad,$(G110_ORDER_UNMENDED)/logs,$(G110_ORDER_UNMENDED)/sim.log,$(ORDER_BENCH_CASES))

h512-order-bench:
	$(MAKE) --no-print-directory h512-src
	mkdir -p $(H512_ORDER_DIR)
	@$(call resets_bench_runs,$(H512_DESIGN),$(H512_ORDER_DIR)/mended.json,$(ORDER_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(H512_ORDER_DIR)/mended.json,$(H512_ORDER_DIR)/mended)

H512_ORDER_UNMENDED = $(H512_ORDER_DIR)/unmended

h512-order-bench-bad: FORCE
	@$(call resets_bench_copy,h512-order-bench-bad,$(H512_ORDER_UNMENDED),g110/reset_order.patch,$(H512_PATCHES))
	@$(call resets_bench_runs,$(H512_ORDER_UNMENDED)/design.json,$(H512_ORDER_UNMENDED)/runs.json,$(ORDER_BENCH_CASES))
	$(call RESETS_BENCH_SIM,$(H512_ORDER_UNMENDED)/runs.json,$(H512_ORDER_UNMENDED)/logs) 2>&1 | tee $(H512_ORDER_UNMENDED)/sim.log || true
	@$(call resets_bench_judge,h512-order-bench-bad,$(H512_ORDER_UNMENDED)/logs,$(H512_ORDER_UNMENDED)/sim.log,$(ORDER_BENCH_CASES))
