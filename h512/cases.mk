# Release 3.0: vectors of the derivative at their harmonic numbers

H512_CASES_OUT := $(H512_DIR)/cases
H512_CASES_COMMITTED ?= tests/cases/h512
H512_CASES_BAD := $(H512_DIR)/cases_bad

.PHONY: h512-cases h512-cases-check h512-cases-check-bad

# Write every case of the derivative with the derivative's own generator
h512-cases: h512-src
	rm -rf $(H512_CASES_OUT)
	python3 $(H512_SRC)/model/make_cases.py --harmonic-cases $(H512_CASES_OUT)

# Compare a folder of vectors with the fresh run
# $(1) folder, $(2) list of the files that differ
define h512_cases_compare
if diff -rq $(1) $(H512_CASES_OUT) > $(2) 2>&1; then \
  echo "h512-cases-check: $(1) matches a fresh run of the generator, $$(ls $(H512_CASES_OUT) | wc -l) files"; \
else \
  echo "h512-cases-check: $(1) differs from a fresh run of the generator:"; head -n 20 $(2); exit 1; \
fi
endef

h512-cases-check: h512-cases
	@$(call h512_cases_compare,$(H512_CASES_COMMITTED),$(H512_DIR)/cases_check.txt)

# A copy with one changed line in one case must fail the comparison
h512-cases-check-bad: h512-cases
	rm -rf $(H512_CASES_BAD) && cp -r $(H512_CASES_COMMITTED) $(H512_CASES_BAD)
	sed -i '1000y/0123456789abcdef/123456789abcdef0/' $(H512_CASES_BAD)/workload_512_expect.hex
	@if ( $(call h512_cases_compare,$(H512_CASES_BAD),$(H512_DIR)/cases_bad.txt) ); then \
	  echo "h512-cases-check-bad: the changed copy passed"; exit 1; \
	else \
	  echo "h512-cases-check-bad: the changed copy fails as it must"; \
	fi
