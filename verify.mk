# Verification targets, included by the Makefile

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# A release run adds --record, which writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
EARLY_DB ?= $(BUILD)/scan_stitch.odb

.PHONY: ci bench-signoff unit-tests model-tests search-tests cases early-signoff signoff own-checks negatives

# Run the sign-off command's RTL checks. The goals wait for the full sign-off, because the
# die area among them is measured on the layout.
bench-signoff:
	$(SIGNOFF) run signoff/tbn.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/tbn.bench

# Run the unit benches of the arithmetic and the units
unit-tests:
	@set -e; for script in tests/unit/*/run.sh; do echo "unit: $$script"; bash $$script; done

# Run the reference model's own tests
model-tests:
	bash tests/model/run.sh

# Compare the corner search with the exact search on 20,000 triangles
search-tests:
	bash tests/search/run.sh

# Regenerate the test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Judge constraints and taps on the globally placed database
early-signoff: $(EARLY_DB)
	$(SIGNOFF) run signoff/tbn.toml -j $(SIGNOFF_JOBS) --early $(EARLY_DB) --out build/signoff/tbn.early

# Everything that continuous integration runs
ci: bench-signoff unit-tests model-tests search-tests ci-flow early-signoff
	@echo "ci: 6 passed, 0 failed"

# Full sign-off: the command on the final database and GDS, then the project's own scripts.
# Both always run, and the target fails unless the command passes and every script passes.
SIGNOFF_OUT := build/signoff/tbn
signoff: $(FINAL)/tbn_final.gds
	@mkdir -p $(BUILD)/logs
	@echo "signoff: $(SIGNOFF) run signoff/tbn.toml, log in $(BUILD)/logs/signoff.log"
	@$(SIGNOFF) run signoff/tbn.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(BUILD)/logs/signoff.log 2>&1; \
		grep -E "^(FAIL|OPEN|ERROR) " $(BUILD)/logs/signoff.log; tail -1 $(BUILD)/logs/signoff.log
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
		tail -1 $(BUILD)/logs/signoff.log | grep -q "SIGNOFF PASS" || status=1; \
		echo "signoff: command $$(tail -1 $(BUILD)/logs/signoff.log | cut -d' ' -f1-2), own checks $$(tail -1 $(BUILD)/logs/own_checks.log)"; \
		exit $$status

# The project's own scripts on the final views, each with its log
OWN_CHECKS := scan_shift reset4 floorplan handoff_lef slvt_share grid_track_share ir gds_layers clock_tree clock_gating
own-checks: $(FINAL)/tbn_final.gds
	@mkdir -p $(BUILD)/logs/own
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory own-$$check > $(BUILD)/logs/own/$$check.log 2>&1; then \
			passed=$$((passed + 1)); result=PASS; else failed=$$((failed + 1)); result=FAIL; fi; \
		echo "own-checks: $$result $$check: $$(grep -vE '^make' $(BUILD)/logs/own/$$check.log | tail -1)"; \
	done; echo "$$passed passed, $$failed failed" > $(BUILD)/logs/own_checks.log; \
	echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(addprefix own-,$(OWN_CHECKS))
own-scan_shift:
	bash tests/scan/run.sh $(FINAL)/tbn_final.v
own-reset4:
	bash tests/reset4/run.sh
own-floorplan:
	$(call check,check_floorplan,$(FINAL)/tbn_final.odb,_final,TBN_FINAL=1)
# The hand-off abstract against the final database: outline, pin edges and order, supply pins, obstructions
own-handoff_lef: $(HANDOFF)/tbn_top.lef
	$(call check,check_floorplan,$(FINAL)/tbn_final.odb,_lef,TBN_FINAL=1 TBN_CHECK_LEF=$<)
own-slvt_share:
	TBN_DB=$(FINAL)/tbn_final.odb $(RUN) scripts/slvt_share.tcl
own-grid_track_share:
	$(call check,grid_track_share,$(FINAL)/tbn_final.odb,_final)
# Static IR drop of the final views, each macro at its full-rate figure alone
own-ir:
	TBN_CHECK_DB=$(FINAL)/tbn_final.odb TBN_IR_NETLIST=$(FINAL)/tbn_final.v $(RUN) scripts/ir_check.tcl
own-gds_layers:
	$${PYTHON_EXE:-python3} scripts/gds_layers.py $(FINAL)/tbn_final.gds
# Clock-path slew, skew and insertion on the final database with the last routing stage's extraction,
# in both modes at every corner
CLOCK_TREE_RUNS := func:slow func:typical func:fast shift:slow shift:typical shift:fast
own-clock_tree:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; for run in $(CLOCK_TREE_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(BUILD)/logs/clock_tree_$${mode}_$$corner.log; \
		if TBN_CHECK_DB=$(FINAL)/tbn_final.odb TBN_SPEF=$(FINAL_SPEF) TBN_MODE=$$mode TBN_CORNER=$$corner \
			$(RUN) scripts/clock_tree_check.tcl > $$log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		grep -E "^clock_tree_check: (PASS|FAIL)" $$log || tail -3 $$log; \
	done; echo "clock_tree: $$passed passed, $$failed failed"; test $$failed -eq 0

# Flops on free-running clocks by unit, against the groups that the plan lets run free
own-clock_gating:
	TBN_DB=$(FINAL)/tbn_final.odb $(RUN) scripts/clock_gating.tcl

# Show that each of the project's own checks fails on a bad input
negatives:
	bash tests/scan/negative.sh $(FINAL)/tbn_final.v
	bash tests/reset4/negative.sh
	bash tests/ir/negative.sh $(BUILD)/ir_check
	bash scripts/gds_layers_negative.sh
	bash tests/clock_tree/negative.sh
	bash tests/clock_gating/negative.sh $(FINAL)/tbn_final.odb
	bash tests/floorplan/negative.sh $(FINAL)/tbn_final.odb $(HANDOFF)/tbn_top.lef
