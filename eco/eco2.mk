# Release 1.3: ECO 2 over the 1.2 sources
# Included after lp/lp.mk. The 1.2 copy is made as for lp-src, and the ECO 2 patches of eco/ are
# applied to it in order, in a folder of its own.

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_vectors.patch eco/eco2_bench.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_CONFIG := signoff/bbm_chip_eco2.toml

.PHONY: eco2-src eco2-model

# Copy the sources, then apply the ECO 1, power and ECO 2 patches
ECO2_SRC_RUN := rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && \
  cp --parents $(ECO1_COPIED) $(ECO2_SRC) && \
  for patch in $(LP_PATCHES) $(ECO2_PATCHES); do \
    echo "eco2: applying $$patch"; \
    patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
  done && \
  python3 eco/design_json.py $(ECO2_SRC) $(ECO2_DESIGN)

eco2-src: $(ECO2_DESIGN)

$(ECO2_DESIGN): FORCE
	$(call stage,$(ECO2_DIR)/src_stamp,$(ECO1_COPIED) $(LP_PATCHES) $(ECO2_PATCHES) eco/design_json.py eco/eco2.mk,$(ECO2_DESIGN),$(ECO2_SRC_RUN))

# Model tests of the copy, vectors included
eco2-model: eco2-src python-packages
	python3 -m pytest -q $(ECO2_SRC)/tests/test_model.py

# The patched bench on the 1.2 RTL must fail in exactly the runs that the ECO changes, and there on
# the header flags of a frame
# A name in the list that matches no run fails too, so that the list cannot go stale.
ECO2_BENCH_BAD_DIR := $(ECO2_DIR)/bench_bad
ECO2_CHANGED_RUNS := windows_edge last_turn

.PHONY: eco2-bench-bad

eco2-bench-bad: $(ECO2_DESIGN) $(LP_DESIGN)
	rm -rf $(ECO2_BENCH_BAD_DIR) && mkdir -p $(ECO2_BENCH_BAD_DIR)/eco2
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open(sys.argv[2]))["files"]; \
	  open(sys.argv[3], "w").write(json.dumps(design, indent=2))' \
	  $(ECO2_DESIGN) $(LP_DESIGN) $(ECO2_BENCH_BAD_DIR)/eco2/design.json
	@echo "eco2-bench-bad: running the ECO 2 bench on the 1.2 RTL, log in $(ECO2_BENCH_BAD_DIR)/signoff.log"
	@status=0; signoff run $(ECO2_CONFIG) -D build=$(ECO2_BENCH_BAD_DIR) --only bench -j $(THREADS) \
	    --out $(ECO2_BENCH_BAD_DIR)/signoff > $(ECO2_BENCH_BAD_DIR)/signoff.log 2>&1 || status=$$?; \
	python3 -c 'import json, sys; from pathlib import Path; \
	  report, logs, changed = json.load(open(sys.argv[1])), Path(sys.argv[2]), sys.argv[3].split(); \
	  runs = {item["name"][4:]: item["status"] for item in report["checks"]["bench"]["items"] \
	          if item["name"].startswith("run/")}; \
	  expected = len(json.load(open(sys.argv[4]))["bench"]["plusargs"]); \
	  is_changed = lambda run: any(run.startswith(f"test={name},") for name in changed); \
	  print("eco2-bench-bad: runs on the 1.2 RTL: " + ", ".join(f"{run} {status}" for run, status in runs.items())); \
	  wrong = [run for run, status in runs.items() if (status == "pass") == is_changed(run)]; \
	  elsewhere = [run for run, status in runs.items() if is_changed(run) and status != "pass" and \
	               "frame header flags" not in (logs / f"run.{run}.log").read_text()]; \
	  unknown = [name for name in changed if not any(run.startswith(f"test={name},") for run in runs)]; \
	  problems = [f"{len(runs)} runs, the design has {expected}"] if len(runs) != expected else []; \
	  problems += [f"did not fail or pass as expected: {wrong}"] if wrong else []; \
	  problems += [f"failed on other checks than the header flags: {elsewhere}"] if elsewhere else []; \
	  problems += [f"no run for {unknown}"] if unknown else []; \
	  problems and sys.exit("eco2-bench-bad: FAIL " + "; ".join(problems)); \
	  print(f"eco2-bench-bad: exactly the changed runs fail, on the header flags: {changed}")' \
	  $(ECO2_BENCH_BAD_DIR)/signoff/report.json $(ECO2_BENCH_BAD_DIR)/signoff/bench "$(ECO2_CHANGED_RUNS)" \
	  $(ECO2_DESIGN)
