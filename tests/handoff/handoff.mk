# Read-back of the hand-off views
# Included at the end of the Makefile, after flow/views.mk.

STA ?= sta
HANDOFF_REFERENCE ?= build/signoff/$(TOP)/report.json
HANDOFF_TOLERANCE_NS ?= 0.025
HANDOFF_CHECK_DIR := $(BUILD)/check/handoff
HANDOFF_CHECK := env THREADS=$(THREADS) STA="$(STA)" PNR="$(PNR)" KIT_REF=$(KIT_REF) PLATFORM_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib MACROS="$(MACROS)" \
  python3 tests/handoff/check_handoff.py --tolerance $(HANDOFF_TOLERANCE_NS)

.PHONY: handoff-check handoff-check-bad

# Netlist with parasitics, abstract with models, bond pads and layout stream, read as a user would
handoff-check:
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --reference $(HANDOFF_REFERENCE) --build $(HANDOFF_CHECK_DIR)

# Each broken copy of the views must fail the part that reads it
handoff-check-bad:
	python3 tests/cases/handoff/break_views.py $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/bad
	@while read -r case parts pattern; do \
	  log=$(HANDOFF_CHECK_DIR)/bad/$$case.log; \
	  if $(HANDOFF_CHECK) --views $(HANDOFF_CHECK_DIR)/bad/$$case --reference $(HANDOFF_REFERENCE) \
	      --build $(HANDOFF_CHECK_DIR)/bad/$$case.work --parts $$parts > $$log 2>&1; then \
	    echo "handoff-check-bad: $$case passed, see $$log"; exit 1; \
	  elif ! grep -q -F -- "$$pattern" $$log; then \
	    echo "handoff-check-bad: $$case failed for another reason than '$$pattern', see $$log"; exit 1; \
	  else \
	    echo "handoff-check-bad: $$case fails as it must:"; grep -m 2 -F -- "$$pattern" $$log; \
	  fi; \
	done < $(HANDOFF_CHECK_DIR)/bad/cases.txt
