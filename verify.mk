# Verification targets, included by the Makefile

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
EARLY_DB ?= $(BUILD)/scan_stitch.odb

.PHONY: ci bench-signoff unit-tests model-tests cases early-signoff

# Run the sign-off command's RTL checks and the goals
bench-signoff:
	$(SIGNOFF) run signoff/tbn.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,goals,mutants --out build/signoff/tbn.bench

# Run the unit benches of the arithmetic and the units
unit-tests:
	@set -e; for script in tests/unit/*/run.sh; do echo "unit: $$script"; bash $$script; done

# Run the reference model's own tests
model-tests:
	bash tests/model/run.sh

# Regenerate the test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Judge constraints and taps on the globally placed database
early-signoff: $(EARLY_DB)
	$(SIGNOFF) run signoff/tbn.toml -j $(SIGNOFF_JOBS) --early $(EARLY_DB) --out build/signoff/tbn.early

# Everything that continuous integration runs
ci: bench-signoff unit-tests model-tests ci-flow early-signoff
	@echo "ci: 5 passed, 0 failed"
