# ECO 2 against the 1.2 function, register by register
# Each RTL is first proved equal to its own reference under the paired, strict job, and the 1.2 RTL
# is then found to differ from the patched RTL only in registers that eco/eco2_rtl.patch assigns.

DIFFERS_DIR := $(ECO2_DIR)/differs
DIFFERS_THREADS := $(shell threads=$(THREADS); echo $$(( threads < 4 ? threads : 4 )))
DIFFERS_ENV := env TOP=$(TOP) LIBS="$(SLOW_LIBS)" THREADS=$(DIFFERS_THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) BUDGET=1800
DIFFERS_POINTS := python3 tools/patch_points.py --top $(TOP)

.PHONY: eco2-differs eco2-differs-bad

# $(1) job name, $(2) golden form, $(3) golden list, $(4) candidate list, $(5) exit code that passes
differs_job = echo "eco2-differs: job $(1), log in $(DIFFERS_DIR)/$(1).log"; \
  status=0; $(DIFFERS_ENV) tools/equiv_paired.sh $(2) $(3) $(4) $(DIFFERS_DIR)/$(1) > $(DIFFERS_DIR)/$(1).log 2>&1 || status=$$?; \
  grep '^equiv_paired: [A-Z-]*, exit' $(DIFFERS_DIR)/$(1).log || true; \
  if [ "$$status" -ne $(5) ]; then echo "eco2-differs: FAIL job $(1) ended with exit $$status, not $(5)"; failed=1; fi;

eco2-differs: $(LP_DESIGN) $(ECO2_DESIGN)
	@rm -rf $(DIFFERS_DIR) && mkdir -p $(DIFFERS_DIR)
	@failed=0; \
	$(call differs_job,control_1.2,ref,$(LP_DIR)/rtl.f,$(LP_DIR)/rtl.f,0) \
	$(call differs_job,control_eco2,ref,$(ECO2_DIR)/rtl.f,$(ECO2_DIR)/rtl.f,0) \
	$(call differs_job,pair,gates,$(LP_DIR)/rtl.f,$(ECO2_DIR)/rtl.f,1) \
	[ "$$(cut -f1 $(DIFFERS_DIR)/pair/result.txt 2>/dev/null)" = NOT-EQUIVALENT ] || { echo "eco2-differs: FAIL the pair has no verdict NOT-EQUIVALENT"; failed=1; }; \
	printf "job\tverdict\texit\twall_s\n" > $(DIFFERS_DIR)/summary.tsv; \
	for job in control_1.2 control_eco2 pair; do \
	  printf "%s\t%s\n" $$job "$$(cat $(DIFFERS_DIR)/$$job/result.txt 2>/dev/null || echo 'NONE	-	-')" >> $(DIFFERS_DIR)/summary.tsv; \
	done; \
	column -t $(DIFFERS_DIR)/summary.tsv; \
	[ "$$failed" -eq 0 ] || exit 1
	$(DIFFERS_POINTS) $(DIFFERS_DIR)/pair/report.json eco/eco2_rtl.patch $(ECO2_DIR)/rtl.f | tee $(DIFFERS_DIR)/points.txt

# A report with a point outside the patch and one without points must both fail the point check
# The extra point is ended_broken, which the same block of run control loads and the patch leaves.
DIFFERS_BAD_DIR := $(DIFFERS_DIR)/bad

eco2-differs-bad: eco2-differs
	@mkdir -p $(DIFFERS_BAD_DIR)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); comparison = report["comparison"]; \
	  extra = dict(comparison["differences"][0], index=len(comparison["differences"]), \
	               golden="u_core.u_run_control.ended_broken$$_DFFE_PP_:data", \
	               candidate="u_core.u_run_control.ended_broken$$_DFFE_PP_:data"); \
	  comparison["differences"].append(extra); comparison["differences_found"] += 1; \
	  open(sys.argv[2], "w").write(json.dumps(report, indent=1)); \
	  comparison["differences"] = []; comparison["differences_found"] = 0; \
	  open(sys.argv[3], "w").write(json.dumps(report, indent=1))' \
	  $(DIFFERS_DIR)/pair/report.json $(DIFFERS_BAD_DIR)/extra.json $(DIFFERS_BAD_DIR)/empty.json
	@for case in "extra:lie outside the patched registers" "empty:lists no differing point"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(DIFFERS_POINTS) $(DIFFERS_BAD_DIR)/$$name.json eco/eco2_rtl.patch $(ECO2_DIR)/rtl.f > $(DIFFERS_BAD_DIR)/$$name.log 2>&1; then \
	    echo "eco2-differs-bad: the $$name report passed, see $(DIFFERS_BAD_DIR)/$$name.log"; exit 1; \
	  elif ! grep -q "patch points: FAIL .*$$expected" $(DIFFERS_BAD_DIR)/$$name.log; then \
	    echo "eco2-differs-bad: the $$name report failed elsewhere, see $(DIFFERS_BAD_DIR)/$$name.log"; exit 1; \
	  else echo "eco2-differs-bad: the $$name report fails as it must: $$(grep -m 1 'patch points: FAIL' $(DIFFERS_BAD_DIR)/$$name.log)"; fi; \
	done
