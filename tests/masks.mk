# MASK LIST
# A metal fix sets the two layouts, the layers that it may change and the list to write.
MASK_BASE_GDS ?=
MASK_FIXED_GDS ?=
MASK_ALLOWED ?=
MASK_LIST ?=
PYTHON_EXE ?= python3

# The merge step's DEF reader puts the placement blockage of the monitor keep-out on a layer of its own
# (PLACEMENT_BLK), which the kit's map leaves unnumbered. The reader gave it 31/0, so it is named here.
MASK_LAYER_NAMES := PLACEMENT_BLK=31/0
mask_list = $(PYTHON_EXE) scripts/mask_list.py --base $(1) --fixed $(2) --top $(TOP) --allowed $(3) --out $(4) \
	--tech $(KIT_LAYOUT_TECH) $(foreach name,$(MASK_LAYER_NAMES),--name $(name))

.PHONY: mask-list mask-list-fails

MASK_SETTINGS := MASK_BASE_GDS MASK_FIXED_GDS MASK_ALLOWED MASK_LIST

mask-list:
	@unset="$(strip $(foreach setting,$(MASK_SETTINGS),$(if $($(setting)),,$(setting))))"; \
	if [ -n "$$unset" ]; then echo "MASK LIST FAIL: no value for $$unset"; exit 1; fi
	@$(call mask_list,$(MASK_BASE_GDS),$(MASK_FIXED_GDS),$(MASK_ALLOWED),$(MASK_LIST))

# CASES
# Small layouts written at run time: a fix on M3 alone, the same fix with a gate of a kit cell widened and an M7
# wire moved, a top cell of another name, and a shape on a layer that the kit does not name. The first must pass
# with M3 as its only line.
MASK_CASES := build/masks/cases
MASK_CASE_ALLOWED := M1,M2,M3,M4,M5,M6,V0,V1,V2,V3,V4,V5,V6
mask_case = $(call mask_list,$(MASK_CASES)/base.gds,$(MASK_CASES)/$(1).gds,$(MASK_CASE_ALLOWED),$(MASK_CASES)/$(1).csv)

mask-list-fails:
	@rm -rf $(MASK_CASES)
	@$(PYTHON_EXE) tests/masks/mask_cases.py $(MASK_CASES)
	@if ! $(call mask_case,m3_changed) > $(MASK_CASES)/m3_changed.log 2>&1; then \
		echo "mask_list.py refused a fix on M3 alone"; grep FAIL $(MASK_CASES)/m3_changed.log; exit 1; \
	elif [ "$$(grep -v '^#' $(MASK_CASES)/m3_changed.csv | tail -n +2 | cut -d, -f1,2)" != "M3,30/0" ]; then \
		echo "mask_list.py did not list M3 alone for a fix on M3"; cat $(MASK_CASES)/m3_changed.csv; exit 1; \
	else \
		grep "^mask list" $(MASK_CASES)/m3_changed.log; \
	fi
	@if $(call mask_case,gate_m7_changed) > $(MASK_CASES)/gate_m7_changed.log 2>&1; then \
		echo "mask_list.py passed a changed gate and M7 wire"; exit 1; \
	elif ! grep -q "^MASK LIST FAIL: layer Gate (7/0) differs" $(MASK_CASES)/gate_m7_changed.log || \
		! grep -q "^MASK LIST FAIL: layer M7 (70/0) differs" $(MASK_CASES)/gate_m7_changed.log || \
		grep "^MASK LIST FAIL" $(MASK_CASES)/gate_m7_changed.log | grep -qv -e "layer Gate " -e "layer M7 " || \
		test -e $(MASK_CASES)/gate_m7_changed.csv; then \
		echo "mask_list.py refused the changed gate and M7 wire for another reason"; \
		grep FAIL $(MASK_CASES)/gate_m7_changed.log; exit 1; \
	else \
		grep "^MASK LIST FAIL" $(MASK_CASES)/gate_m7_changed.log; \
	fi
	@if $(call mask_case,unnamed_layer) > $(MASK_CASES)/unnamed_layer.log 2>&1; then \
		echo "mask_list.py passed a layer without a name"; exit 1; \
	elif ! grep -q "^MASK LIST FAIL: no layer name for 123/0 (fixed)" $(MASK_CASES)/unnamed_layer.log; then \
		echo "mask_list.py refused the unnamed layer for another reason"; grep FAIL $(MASK_CASES)/unnamed_layer.log; exit 1; \
	else \
		grep "^MASK LIST FAIL" $(MASK_CASES)/unnamed_layer.log; \
	fi
	@if $(call mask_case,renamed_top) > $(MASK_CASES)/renamed_top.log 2>&1; then \
		echo "mask_list.py passed a layout without the top cell $(TOP)"; exit 1; \
	elif ! grep -q "^MASK LIST FAIL: the fixed GDS .* has no cell $(TOP) (top cells: $(TOP)_old)" $(MASK_CASES)/renamed_top.log; then \
		echo "mask_list.py refused the renamed top cell for another reason"; grep FAIL $(MASK_CASES)/renamed_top.log; exit 1; \
	else \
		grep "^MASK LIST FAIL" $(MASK_CASES)/renamed_top.log; \
	fi
	@echo "mask_list.py listed the fix on M3 and refused the changed gate, the M7 wire, the unnamed layer and the" \
		"renamed top cell, as it should"
