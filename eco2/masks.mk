# Mask list and change list of ECO 2
# Included at the end of the Makefile, after flow/backend.mk.

MASK_LIST = $(GDS_PYTHON) eco2/mask_list.py
MASK_CHANGES = python3 eco2/changes.py

# Layers above the ECO's routing, which keep their wires, vias and fill
# marker_wrong had wiring on Metal5 and is routed anew below it, so Metal5 is an ECO mask.
MASKS_FROZEN ?= TopVia1,TopMetal1,TopVia2,TopMetal2

# Streams and databases of the base and of the ECO
MASKS_SP_GDS ?= $(BUILD)/sp/final/$(TOP).gds
MASKS_SP_DEF ?= $(BUILD)/sp/final/$(TOP).def
MASKS_ECO_GDS ?= $(BUILD)/eco2/final/$(TOP).gds
MASKS_ECO_DEF ?= $(BUILD)/eco2/final/$(TOP).def
MASKS_OUT ?= $(BUILD)/eco2/masks

.PHONY: masks masks-changes masks-bad masks-changes-bad

# Masks that the ECO changes, from the two streams
masks:
	$(MASK_LIST) $(MASKS_SP_GDS) $(MASKS_ECO_GDS) --out $(MASKS_OUT) --frozen $(MASKS_FROZEN) --threads $(THREADS)

# Cells, nets and masks that the ECO changes
masks-changes: masks
	$(MASK_CHANGES) $(MASKS_SP_DEF) $(MASKS_ECO_DEF) --masks $(MASKS_OUT)/masks.json \
	  --out $(MASKS_OUT)/changes.md --target masks-changes

# Bad cases, on the base's stream and database
MASKS_BASE_GDS ?= $(MASKS_SP_GDS)
MASKS_BASE_DEF ?= $(MASKS_SP_DEF)
MASKS_DIR ?= $(BUILD)/eco2/masks_bad
MASKS_CASES := $(MASKS_DIR)/cases
MASKS_ADD_LAYER := Metal2

# Run a command that must fail with the given message, keeping its log
# $(1) case, $(2) command, $(3) log, $(4) message
define masks_fail
	@if $(2) > $(3) 2>&1; then \
	  echo "$(1): passed, see $(3)"; exit 1; \
	elif ! grep -q -- "$(4)" $(3); then \
	  echo "$(1): did not fail on '$(4)', see $(3)"; exit 1; \
	else \
	  echo "$(1): fails as it must:"; grep -- "FAIL" $(3); \
	fi
endef

# Run a mask list that must pass with exactly the given layers changed
# $(1) case, $(2) command, $(3) output folder, $(4) changed layers
define masks_pass
	@if ! $(2) > $(3).log 2>&1; then \
	  echo "$(1): failed, see $(3).log"; exit 1; \
	fi
	@python3 -c 'import json, sys; changed = json.load(open("$(3)/masks.json"))["changed_layers"]; \
	  sys.exit(0 if changed == "$(4)".split() else f"$(1): changed layers {changed}, where [$(4)] was expected")'
	@echo "$(1): passes as it must:"; grep "^Masks changed" $(3)/masks.txt
endef

masks-bad:
	@mkdir -p $(MASKS_CASES)
	$(GDS_PYTHON) tests/cases/masks/move_cell.py $(MASKS_BASE_GDS) $(MASKS_CASES)/moved.gds --move 5
	$(GDS_PYTHON) tests/cases/masks/move_cell.py $(MASKS_BASE_GDS) $(MASKS_CASES)/metal.gds --add $(MASKS_ADD_LAYER)
	$(GDS_PYTHON) tests/cases/masks/move_cell.py $(MASKS_BASE_GDS) $(MASKS_CASES)/unnamed.gds --unnamed
	head -c 50000000 $(MASKS_BASE_GDS) > $(MASKS_CASES)/cut.gds
	$(call masks_fail,masks-bad moved cell,$(MASK_LIST) $(MASKS_BASE_GDS) $(MASKS_CASES)/moved.gds \
	  --out $(MASKS_DIR)/moved --threads $(THREADS),$(MASKS_DIR)/moved.log,FAIL base layers changed: Activ.drawing)
	$(call masks_pass,masks-bad metal shape,$(MASK_LIST) $(MASKS_BASE_GDS) $(MASKS_CASES)/metal.gds \
	  --out $(MASKS_DIR)/metal --frozen $(MASKS_FROZEN) --threads $(THREADS),$(MASKS_DIR)/metal,$(MASKS_ADD_LAYER).drawing)
	$(call masks_fail,masks-bad frozen,$(MASK_LIST) $(MASKS_BASE_GDS) $(MASKS_CASES)/metal.gds \
	  --out $(MASKS_DIR)/frozen --frozen $(MASKS_ADD_LAYER) --threads $(THREADS),$(MASKS_DIR)/frozen.log,FAIL frozen layers changed: $(MASKS_ADD_LAYER).drawing)
	$(call masks_pass,masks-bad itself,$(MASK_LIST) $(MASKS_BASE_GDS) $(MASKS_BASE_GDS) \
	  --out $(MASKS_DIR)/itself --threads $(THREADS),$(MASKS_DIR)/itself,)
	$(call masks_fail,masks-bad unnamed layer,$(MASK_LIST) $(MASKS_BASE_GDS) $(MASKS_CASES)/unnamed.gds \
	  --out $(MASKS_DIR)/unnamed,$(MASKS_DIR)/unnamed.log,FAIL layers that the kit does not name)
	$(call masks_fail,masks-bad cut stream,$(MASK_LIST) $(MASKS_CASES)/cut.gds $(MASKS_BASE_GDS) \
	  --out $(MASKS_DIR)/cut,$(MASKS_DIR)/cut.log,FAIL cannot read)
	$(call masks_fail,masks-bad no stream,$(MASK_LIST) $(MASKS_BASE_GDS) tests/cases/masks/not_a_stream.gds \
	  --out $(MASKS_DIR)/text,$(MASKS_DIR)/text.log,FAIL cannot read)
	$(call masks_fail,masks-bad frozen name,$(MASK_LIST) $(MASKS_BASE_GDS) $(MASKS_BASE_GDS) \
	  --out $(MASKS_DIR)/name --frozen Metal9,$(MASKS_DIR)/name.log,FAIL the kit names no layer Metal9)

# The change list takes the mask lists of the metal shape and of the moved cell
$(MASKS_DIR)/metal/masks.json $(MASKS_DIR)/moved/masks.json &:
	$(MAKE) masks-bad

masks-changes-bad: $(MASKS_DIR)/metal/masks.json $(MASKS_DIR)/moved/masks.json
	python3 tests/cases/masks/reconnect_def.py $(MASKS_BASE_DEF) $(MASKS_CASES)/reconnect.def --reconnect
	python3 tests/cases/masks/reconnect_def.py $(MASKS_BASE_DEF) $(MASKS_CASES)/moved.def --move 4.8
	python3 tests/cases/masks/reconnect_def.py $(MASKS_BASE_DEF) $(MASKS_CASES)/resized.def --resize sg13g2_or2_2
	python3 tests/cases/masks/reconnect_def.py $(MASKS_BASE_DEF) $(MASKS_CASES)/cut.def --truncate
	@if ! $(MASK_CHANGES) $(MASKS_BASE_DEF) $(MASKS_CASES)/reconnect.def --masks $(MASKS_DIR)/metal/masks.json \
	    --out $(MASKS_DIR)/reconnect.md > $(MASKS_DIR)/reconnect.log 2>&1; then \
	  echo "masks-changes-bad reconnected pins: failed, see $(MASKS_DIR)/reconnect.log"; exit 1; \
	elif [ "$$(grep -c '^| .* | [AB] | ' $(MASKS_DIR)/reconnect.md)" != 2 ]; then \
	  echo "masks-changes-bad reconnected pins: the list does not give pins A and B, see $(MASKS_DIR)/reconnect.md"; exit 1; \
	else \
	  echo "masks-changes-bad reconnected pins: passes as it must:"; grep '^| .* | [AB] | ' $(MASKS_DIR)/reconnect.md; \
	fi
	$(call masks_fail,masks-changes-bad moved cell,$(MASK_CHANGES) $(MASKS_BASE_DEF) $(MASKS_CASES)/moved.def \
	  --masks $(MASKS_DIR)/metal/masks.json --out $(MASKS_DIR)/moved.md,$(MASKS_DIR)/moved_def.log,FAIL 1 cells moved)
	$(call masks_fail,masks-changes-bad resized cell,$(MASK_CHANGES) $(MASKS_BASE_DEF) $(MASKS_CASES)/resized.def \
	  --masks $(MASKS_DIR)/metal/masks.json --out $(MASKS_DIR)/resized.md,$(MASKS_DIR)/resized_def.log,FAIL 1 cells resized)
	$(call masks_fail,masks-changes-bad cut DEF,$(MASK_CHANGES) $(MASKS_BASE_DEF) $(MASKS_CASES)/cut.def \
	  --masks $(MASKS_DIR)/metal/masks.json --out $(MASKS_DIR)/cut.md,$(MASKS_DIR)/cut_def.log,has no complete NETS section)
	$(call masks_fail,masks-changes-bad failed mask list,$(MASK_CHANGES) $(MASKS_BASE_DEF) $(MASKS_CASES)/reconnect.def \
	  --masks $(MASKS_DIR)/moved/masks.json --out $(MASKS_DIR)/failed.md,$(MASKS_DIR)/failed_def.log,FAIL the mask list)
