CHECKS_DIR ?= build/checks

.PHONY: scan-shift scan-shift-fails four-state four-state-fails grade-rules grade-rules-fails

# The simulator commands come from the tool layer, with {files} for a file list and {top} for the top module.
need_simulator = $(if $(and $(run_sim),$(run_gate_sim)),,$(error the tool layer defines no run_sim or run_gate_sim))

# SCAN SHIFT
# The stitched netlist of the latest layout stage.
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/eco.v $(FLOW_DIR)/route.v) $(FLOW_DIR)/eco.v)
SCAN_CASES := $(wildcard tests/scan/*.toml)

scan-shift:
	$(need_simulator)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --simulator '$(run_gate_sim)' --out $(CHECKS_DIR)/scan

# Each broken copy must be refused, and for the reason that its case file expects.
scan-shift-fails:
	$(need_simulator)
	@test -n "$(SCAN_CASES)" || { echo "no cases in tests/scan"; exit 1; }
	@for case in $(SCAN_CASES); do \
		name=$$(basename $$case .toml); \
		log=$(CHECKS_DIR)/scan_$$name.log; \
		expect=$$($(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["expect"])' $$case) || exit 1; \
		if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --simulator '$(run_gate_sim)' \
			--out $(CHECKS_DIR)/scan_$$name --break-case $$case > $$log 2>&1; then \
			echo "scan_shift.py passed the broken case $$name"; exit 1; \
		elif ! grep -qF "$$expect" $$log; then \
			echo "scan_shift.py refused $$name for another reason than '$$expect'"; tail -5 $$log; exit 1; \
		else \
			grep -F "$$expect" $$log | head -1; \
			echo "scan_shift.py refused $$name, as it should"; \
		fi; \
	done

# FOUR-STATE RESET
FOUR_STATE_NETLIST ?= $(NETLIST)

four-state:
	$(need_simulator)
	$(PYTHON) scripts/four_state.py --design $(DESIGN_JSON) --simulator '$(run_sim)' --gate-simulator '$(run_gate_sim)' \
		--netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_DIR)/four_state

four-state-fails:
	$(need_simulator)
	@if $(PYTHON) scripts/four_state.py --simulator '$(run_sim)' --patch tests/four_state/request_reset_removed.patch \
		--out $(CHECKS_DIR)/four_state_bad > $(CHECKS_DIR)/four_state_bad.log 2>&1; then \
		echo "four_state.py passed the RTL with a reset term removed"; exit 1; \
	elif ! grep -q "UNKNOWN at .*: reg_ack" $(CHECKS_DIR)/four_state_bad.log; then \
		echo "four_state.py refused the patched RTL for another reason"; tail -5 $(CHECKS_DIR)/four_state_bad.log; exit 1; \
	else \
		grep -m1 "UNKNOWN" $(CHECKS_DIR)/four_state_bad.log; \
		echo "four_state.py refused the RTL with a reset term removed, as it should"; \
	fi

# GRADE RULES
# The rules are read from the constraints as the early sign-off run read them. The run is repeated only when
# its inputs change, and its own verdict is left to the early target.
GRADE_EARLY_DIR ?= $(CHECKS_DIR)/early

$(GRADE_EARLY_DIR)/report.json: $(SDC) $(wildcard signoff/*.toml) $(EARLY_DEF)
	@mkdir -p $(CHECKS_DIR)
	-signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DEF) --out $(GRADE_EARLY_DIR) > $(CHECKS_DIR)/early.log 2>&1
	@tail -1 $(CHECKS_DIR)/early.log

grade-rules: $(GRADE_EARLY_DIR)/report.json
	$(PYTHON) scripts/check_grade_rules.py --early $(GRADE_EARLY_DIR) --config $(SIGNOFF_CONFIG) --design $(DESIGN_JSON)

# The same early run on a copy of the constraints with the aging share taken out of the late cell derate.
GRADE_BAD_DIR := $(CHECKS_DIR)/grade_bad
GRADE_BAD_SDC := tests/cases/grade_aging_1p05.sdc

grade-rules-fails:
	@mkdir -p $(GRADE_BAD_DIR)
	sed 's|"$(SDC)"|"$(GRADE_BAD_SDC)"|' $(SIGNOFF_CONFIG) > $(GRADE_BAD_DIR)/$(TOP).toml
	@grep -q '"$(GRADE_BAD_SDC)"' $(GRADE_BAD_DIR)/$(TOP).toml || { echo "$(SIGNOFF_CONFIG) names no $(SDC)"; exit 1; }
	-signoff run $(GRADE_BAD_DIR)/$(TOP).toml -j $(THREADS) --early $(EARLY_DEF) --out $(GRADE_BAD_DIR)/early \
		> $(GRADE_BAD_DIR)/early.log 2>&1
	@if $(PYTHON) scripts/check_grade_rules.py --early $(GRADE_BAD_DIR)/early --config $(GRADE_BAD_DIR)/$(TOP).toml \
		--design $(DESIGN_JSON) > $(GRADE_BAD_DIR)/check.log 2>&1; then \
		echo "check_grade_rules.py passed a late cell derate of 1.05"; exit 1; \
	elif ! grep -q "cell late 1.050 is below 1.11" $(GRADE_BAD_DIR)/check.log; then \
		echo "check_grade_rules.py refused the copy for another reason"; tail -5 $(GRADE_BAD_DIR)/check.log; exit 1; \
	else \
		grep -m1 "cell late 1.050" $(GRADE_BAD_DIR)/check.log; \
		echo "check_grade_rules.py refused the late cell derate of 1.05, as it should"; \
	fi
