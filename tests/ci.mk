.PHONY: ci model-self-test function-checks grade-ci-flow base-ci-flow

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed; the last line counts them, and any failure fails the run.
CI_JOBS ?= 8
CI_STEPS := model-self-test function-checks eco-function-checks ci-flow check-floorplan-fails four-state four-state-fails \
	grade-rules grade-rules-fails scan-shift scan-shift-fails trunk-share-fails slvt-share-fails base-ci-flow spare-reach-fails \
	eco22-function-checks spare-reach-map-fails mask-list-fails counter-saturation counter-saturation-fails

model-self-test:
	$(PYTHON) model/exposure_model.py

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci-function

# Scan is stitched after the first global placement, so the chains are checked on that netlist.
ci: export SCAN_NETLIST = $(FLOW_DIR)/global_place.v
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
	done; \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The 876.56 MHz grade through global placement, with its equivalence and early sign-off. CI runs the base's
# step in its place, which takes the same flow with the base's settings, to keep CI near 20 minutes.
grade-ci-flow:
	$(MAKE) --no-print-directory GRADE=28g ci-flow

# The 876.56 MHz base through global placement with its spares placed, and their reach on that placement.
base-ci-flow:
	$(MAKE) --no-print-directory GRADE=28s ci-flow
	$(MAKE) --no-print-directory GRADE=28s spare-reach-placed
