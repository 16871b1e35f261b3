# PATCHED CASES
# The patched generator writes the release 1.1 cases beside the patched sources, where the patched bench
# reads them. The committed tests/cases stay those of release 1.0.
ECO_CASES := $(ECO_SRC)/tests/cases

.PHONY: eco-cases

eco-cases: $(ECO_CASES)/done

$(ECO_DIR)/stamps/cases.sha: $(ECO_SRC)/done FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SRC)/model/exposure_model.py $(ECO_SRC)/model/generate_cases.py eco/cases.mk

# A new copy of the sources has no cases, so the marker is missing and the cases are written again.
$(ECO_CASES)/done: $(ECO_DIR)/stamps/cases.sha
	rm -rf $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/exposure_model.py
	$(PYTHON) $(ECO_SRC)/model/generate_cases.py --out $(ECO_CASES)
	@touch $@
