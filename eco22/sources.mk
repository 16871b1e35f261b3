# RELEASE 2.2: FAIL-CLOSED FIRM-WIDE KILL AS A METAL-ONLY FIX ON THE RELEASE 2.1 BASE
# Each change of this release is a patch under eco22/, applied after the release 1.1 patches to a copy under
# build/eco22/src. The patched generator writes the release 2.2 cases beside that copy.
ECO22_DIR := build/eco22
ECO22_SRC := $(ECO22_DIR)/src
ECO22_CASES := $(ECO22_SRC)/tests/cases
ECO22_DESIGN_JSON := eco22/design.json
ECO22_PATCHES := $(sort $(wildcard eco22/*.patch))

.PHONY: eco22-src eco22-cases eco22-sources

eco22-src: $(ECO22_SRC)/done
eco22-cases: $(ECO22_CASES)/done
eco22-sources: eco22-src eco22-cases

# PATCHED SOURCES
$(ECO22_DIR)/stamps/src.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SOURCES) $(ECO_PATCHES) $(ECO22_PATCHES)

$(ECO22_SRC)/done: $(ECO22_DIR)/stamps/src.sha
	rm -rf $(ECO22_SRC)
	mkdir -p $(ECO22_SRC)/tests
	cp -r rtl tb model $(ECO22_SRC)/
	for patch in $(ECO_PATCHES) $(ECO22_PATCHES); do patch -s -p1 -d $(ECO22_SRC) < $$patch || exit 1; done
	@touch $@

# PATCHED CASES
$(ECO22_DIR)/stamps/cases.sha: $(ECO22_SRC)/done FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO22_SRC)/model/exposure_model.py $(ECO22_SRC)/model/generate_cases.py \
		eco22/sources.mk

$(ECO22_CASES)/done: $(ECO22_DIR)/stamps/cases.sha
	rm -rf $(ECO22_CASES)
	$(PYTHON) $(ECO22_SRC)/model/exposure_model.py
	$(PYTHON) $(ECO22_SRC)/model/generate_cases.py --out $(ECO22_CASES)
	@touch $@

# FUNCTION CHECKS
# CI runs the function checks of the release 2.2 configuration on the patched copy.
ECO22_SIGNOFF_CONFIG := signoff/$(TOP)_28s_eco.toml

.PHONY: eco22-function-checks

eco22-function-checks: eco22-sources
	signoff run $(ECO22_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out build/signoff/ci-eco22-function
