# COUNTER SATURATION
# The top-level testbench can't reach the top of a 32-bit counter through the ports, so a unit testbench starts
# the register map's counters and a rule unit's reject counter near it and counts across. SATURATION_RTL names
# the RTL folder, so that a patched copy can be run as well.
SATURATION_RTL ?= rtl
SATURATION_DIR ?= build/checks/saturation
SATURATION_BENCH := tests/saturation/counter_saturation_tb.sv
SATURATION_TOP := counter_saturation_tb
SATURATION_SOURCES := exposure_pkg.sv clock_gate.sv rule_unit.sv reg_map.sv
SATURATION_CELLS := $(SATURATION_DIR)/models/asap7_cells_R.v
SATURATION_SECONDS := 300

.PHONY: counter-saturation counter-saturation-fails

$(SATURATION_CELLS): scripts/scan_models.py
	$(PYTHON) scripts/scan_models.py --out $(SATURATION_DIR)/models --cells > /dev/null

# saturation_sim RUN,RTL: the testbench on the sources in RTL, logged to SATURATION_DIR/RUN/sim.log
saturation_sim = rm -rf $(SATURATION_DIR)/$(1) && mkdir -p $(SATURATION_DIR)/$(1) && \
	printf '%s\n' $(addprefix $(2)/,$(SATURATION_SOURCES)) $(SATURATION_CELLS) $(SATURATION_BENCH) \
		> $(SATURATION_DIR)/$(1)/files.f && \
	timeout $(SATURATION_SECONDS) \
		$(subst {top},$(SATURATION_TOP),$(subst {files},$(SATURATION_DIR)/$(1)/files.f,$(run_sim))) \
		> $(SATURATION_DIR)/$(1)/sim.log 2>&1

SATURATION_RUN = $(subst /,_,$(SATURATION_RTL))
SATURATION_LOG = $(SATURATION_DIR)/$(SATURATION_RUN)/sim.log

counter-saturation: $(SATURATION_CELLS)
	$(if $(run_sim),,$(error the tool layer defines no run_sim))
	@for source in $(addprefix $(SATURATION_RTL)/,$(SATURATION_SOURCES)); do \
		test -f $$source || { echo "no $$source"; exit 1; }; \
	done
	@$(call saturation_sim,$(SATURATION_RUN),$(SATURATION_RTL)); status=$$?; \
	if [ $$status -eq 124 ]; then \
		echo "the simulation ran past $(SATURATION_SECONDS) s"; exit 1; \
	elif grep -q "^SATURATION FAIL" $(SATURATION_LOG); then \
		grep "^SATURATION FAIL" $(SATURATION_LOG); \
		echo "counter saturation failed on $(SATURATION_RTL)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
		tail -5 $(SATURATION_LOG); \
		echo "the simulation exited with status $$status, see $(SATURATION_LOG)"; exit 1; \
	elif ! grep -q "^SATURATION PASS" $(SATURATION_LOG); then \
		tail -5 $(SATURATION_LOG); \
		echo "no result in $(SATURATION_LOG)"; exit 1; \
	else \
		grep "^SATURATION PASS" $(SATURATION_LOG); \
	fi

# BROKEN COPIES
# One copy has the rule unit's saturation term stuck at 1, so its counter wraps, and the other has the register
# map's carry test taken out. Each must be refused at the step that would wrap, and for its own counters alone.
SATURATION_BAD := $(SATURATION_DIR)/bad
SATURATION_RULE_WRAP := $(SATURATION_BAD)/rule_wrap
SATURATION_MAP_WRAP := $(SATURATION_BAD)/map_wrap

counter-saturation-fails: $(SATURATION_CELLS)
	$(if $(run_sim),,$(error the tool layer defines no run_sim))
	@rm -rf $(SATURATION_BAD)
	@for copy in $(SATURATION_RULE_WRAP) $(SATURATION_MAP_WRAP); do \
		mkdir -p $$copy/rtl && cp $(addprefix $(SATURATION_RTL)/,$(SATURATION_SOURCES)) $$copy/rtl/ || exit 1; \
	done
	@sed -i "s/count_q != '1/1'b1/" $(SATURATION_RULE_WRAP)/rtl/rule_unit.sv
	@sed -i '/else if (sum\[32\])/,+1d' $(SATURATION_MAP_WRAP)/rtl/reg_map.sv
	@if cmp -s $(SATURATION_RTL)/rule_unit.sv $(SATURATION_RULE_WRAP)/rtl/rule_unit.sv; then \
		echo "no saturation term found in $(SATURATION_RTL)/rule_unit.sv"; exit 1; \
	elif cmp -s $(SATURATION_RTL)/reg_map.sv $(SATURATION_MAP_WRAP)/rtl/reg_map.sv; then \
		echo "no carry test found in $(SATURATION_RTL)/reg_map.sv"; exit 1; \
	fi
	@log=$(SATURATION_BAD)/rule/sim.log; \
	if $(call saturation_sim,bad/rule,$(SATURATION_RULE_WRAP)/rtl); then \
		echo "the saturation check passed a rule counter that wraps"; exit 1; \
	elif ! grep -q "^SATURATION FAIL: rule 5 count is 0x00000000 after adding 1 at 0xffffffff, expected 0xffffffff" $$log || \
		grep "^SATURATION FAIL" $$log | grep -v "^SATURATION FAIL: [0-9]* mismatch" | grep -qv "rule 5 count"; then \
		echo "the saturation check refused the wrapping rule counter for another reason"; tail -5 $$log; exit 1; \
	else \
		grep -m1 "^SATURATION FAIL: rule 5" $$log; \
		grep "^SATURATION FAIL: [0-9]* mismatch" $$log; \
	fi
	@log=$(SATURATION_BAD)/map/sim.log; \
	if $(call saturation_sim,bad/map,$(SATURATION_MAP_WRAP)/rtl); then \
		echo "the saturation check passed a register map without its carry test"; exit 1; \
	elif ! grep -q "^SATURATION FAIL: corrected count is 0x00000001 after adding 3 at 0xfffffffe, expected 0xffffffff" $$log || \
		grep "^SATURATION FAIL" $$log | grep -q "rule 5 count"; then \
		echo "the saturation check refused the register map without its carry test for another reason"; tail -5 $$log; \
		exit 1; \
	else \
		grep -m1 "^SATURATION FAIL: corrected count" $$log; \
		grep "^SATURATION FAIL: [0-9]* mismatch" $$log; \
	fi
	@echo "the saturation check refused the wrapping rule counter and the register map without its carry test," \
		"as it should"
