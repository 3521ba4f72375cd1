# Spare cells of the release 1.3 base by name
# The check reads the final DEF and the spare tables as they stand and builds neither, so that it
# can be pointed at any layout with SP_FINAL_DEF, SP_SPARES_DIR and SP_DIR on the command line.

SP_CHECK_DIR := $(SP_DIR)/check
SP_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SP_CHECK_SPARES := python3 sp/check_spares.py --lef $(SP_CELL_LEF)

.PHONY: sp-check-spares sp-check-spares-bad

# Spare table of the base, with the tree of each flip-flop
sp-check-spares:
	$(SP_CHECK_SPARES) $(SP_FINAL_DEF) --spares $(SP_SPARES_DIR) --report $(SP_CHECK_DIR)/spares.tsv

# Copies of the layout and tables that the check must refuse, each for its own reason
SP_SPARES_BAD_DIR := $(SP_CHECK_DIR)/bad

sp-check-spares-bad:
	python3 tests/cases/spares/make_bad.py $(SP_FINAL_DEF) $(SP_SPARES_DIR) $(SP_SPARES_BAD_DIR) --lef $(SP_CELL_LEF)
	@cases=$$(cat $(SP_SPARES_BAD_DIR)/cases.txt); [ -n "$$cases" ] || { echo "sp-check-spares-bad: no cases"; exit 1; }; \
	for case in $$cases; do \
	  folder=$(SP_SPARES_BAD_DIR)/$$case; \
	  reason=$$(cat $$folder/reason.txt); \
	  used=$$(cat $$folder/used.txt 2>/dev/null); \
	  if $(SP_CHECK_SPARES) $$folder/spares.def --spares $$folder --used "$$used" > $$folder.log 2>&1; then \
	    echo "sp-check-spares-bad: $$case passed, see $$folder.log"; exit 1; \
	  elif ! grep -qxF -- "check_spares: FAIL $$reason" $$folder.log || ! grep -qx "check_spares: FAIL 1 problems" $$folder.log; then \
	    echo "sp-check-spares-bad: $$case did not fail on '$$reason' alone, see $$folder.log"; exit 1; \
	  else \
	    echo "sp-check-spares-bad: $$case fails as it must: $$reason"; \
	  fi; \
	done
