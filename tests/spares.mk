# SPARE CELLS
# SPARE_TYPES lists the spare types that must be present (comma-separated). When it is empty, the types are
# taken from the DEF as they stand.
SPARE_REACH ?= 30
SPARE_TYPES ?=
SPARE_DOMAINS := clk,reg_clk
SPARE_REACH_DEF ?= $(FLOW_DIR)/final.def
spare_reach = $(PYTHON) scripts/spare_reach.py $(1) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	--reach $(SPARE_REACH) --domains $(SPARE_DOMAINS) $(if $(2),--types $(2)) $(3)

# A metal fix sets SPARE_MAP_USED to the spare map of its layout, whose use column marks the spares that it
# took. Only spare-reach reads it, so that the hand-written cases stay as they are.
SPARE_MAP_USED ?=
SPARE_REACH_FLAGS ?=

.PHONY: spare-reach spare-reach-placed spare-reach-fails spare-reach-map-fails

spare-reach:
	@$(call spare_reach,$(SPARE_REACH_DEF),$(SPARE_TYPES),$(if $(SPARE_MAP_USED),--map $(SPARE_MAP_USED)) $(SPARE_REACH_FLAGS))

spare-reach-placed:
	@$(call spare_reach,$(FLOW_DIR)/global_place.def,$(SPARE_TYPES))

# The hand-written case has a gate 45 um from both clusters and a reg_clk register whose only spare flop is in
# the far cluster. Its own types are passed, so that a grade's SPARE_TYPES does not add a refusal of its own.
SPARE_BAD_LOG = $(LOGS)/spare_reach_bad.log
SPARE_BAD_TYPES := flop,inv,nand2

spare-reach-fails:
	@mkdir -p $(LOGS)
	@if $(call spare_reach,tests/cases/bad_spares.def,$(SPARE_BAD_TYPES)) > $(SPARE_BAD_LOG) 2>&1; then \
		echo "spare_reach.py passed a gate 45 um from every cluster"; exit 1; \
	elif ! grep -q "SPARE REACH FAIL: u_core.far_gate .* is 45.0 um from the nearest whole cluster" $(SPARE_BAD_LOG) || \
		! grep -q "SPARE REACH FAIL: register u_reg.data_q .* from the nearest spare flop of reg_clk" $(SPARE_BAD_LOG) || \
		grep "SPARE REACH FAIL" $(SPARE_BAD_LOG) | grep -qv -e "u_core.far_gate" -e "u_reg.data_q"; then \
		echo "spare_reach.py refused the bad spares for another reason"; tail -5 $(SPARE_BAD_LOG); exit 1; \
	else \
		grep "SPARE REACH FAIL" $(SPARE_BAD_LOG); \
		echo "spare_reach.py refused the far gate and the reg_clk register without a spare flop, as it should"; \
	fi

# The hand-written map marks spare_c00_nand2_0 free, though its input A is on the logic net count, and marks
# spare_c01_inv_0 used, though its input is still tied. Without the map the case passes.
SPARE_MAP_BAD_LOG = $(LOGS)/spare_reach_map_bad.log
SPARE_MAP_BAD_DEF := tests/cases/spare_map_wired.def
SPARE_MAP_BAD := tests/cases/spare_map_wired.csv

spare-reach-map-fails:
	@mkdir -p $(LOGS)
	@if $(call spare_reach,$(SPARE_MAP_BAD_DEF),$(SPARE_BAD_TYPES),--map $(SPARE_MAP_BAD)) > $(SPARE_MAP_BAD_LOG) 2>&1; then \
		echo "spare_reach.py passed a map with a wired spare marked free"; exit 1; \
	elif ! grep -q "SPARE REACH FAIL: .* spare_c00_nand2_0 is marked free but its input A is on net count" $(SPARE_MAP_BAD_LOG) || \
		! grep -q "SPARE REACH FAIL: .* spare_c01_inv_0 is marked used (kill_all_error_q) but every input of it is still tied" $(SPARE_MAP_BAD_LOG) || \
		grep "SPARE REACH FAIL" $(SPARE_MAP_BAD_LOG) | grep -qv -e "spare_c00_nand2_0 is marked free" -e "spare_c01_inv_0 is marked used"; then \
		echo "spare_reach.py refused the bad map for another reason"; tail -5 $(SPARE_MAP_BAD_LOG); exit 1; \
	else \
		grep "SPARE REACH FAIL" $(SPARE_MAP_BAD_LOG); \
		echo "spare_reach.py refused the wired spare marked free and the tied spare marked used, as it should"; \
	fi
