# Continuous integration and the README's test command

CI_DIR ?= build/ci
CI_JOBS ?= 8

.PHONY: ci ci-model ci-tile ci-top ci-flow ci-early ci-checks

# Run every CI step, then print the count of steps that passed and failed
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt
	@for step in ci-model ci-top ci-tile ci-flow ci-early ci-checks; do \
		echo "== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=failed; fi; \
		echo "$$step $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	done
	@echo "== summary"
	@cat $(CI_DIR)/steps.txt
	@passed=$$(grep -c ' passed ' $(CI_DIR)/steps.txt); failed=$$(grep -c ' failed ' $(CI_DIR)/steps.txt); \
		echo "$$passed passed, $$failed failed"; \
		test $$failed -eq 0

# Check the model against the specification's rules
ci-model:
	cd model && python3 -m pytest -q test_model.py

# Check both levels' sources, bench and mutants
ci-top:
	signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/top

ci-tile:
	signoff run signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/tile

# Build the tile through global placement with its flow checks
ci-flow:
	$(MAKE) --no-print-directory flow-ci NUM_CORES=$(CI_JOBS)

# Hold each level's constraints to the limits before routing
ci-early: ci-flow
	signoff run signoff/cpr_tile.toml --early build/cpr_tile/results/asap7/cpr_tile/base/3_3_place_gp.odb --out $(CI_DIR)/early_tile
	$(MAKE) --no-print-directory tile-place NUM_CORES=$(CI_JOBS)
	$(MAKE) --no-print-directory tile-views VIEW_SOURCE=3_place NUM_CORES=$(CI_JOBS)
	$(MAKE) --no-print-directory -f flow/flow.mk BLOCK=cpr_top NUM_CORES=$(CI_JOBS) synth
	signoff run signoff/cpr_top.toml --early build/cpr_top/results/asap7/cpr_top/base/1_synth.v --out $(CI_DIR)/early_top

# Run the project's own checks on the placed tile and on the RTL
ci-checks: ci-flow
	$(MAKE) --no-print-directory tile-place NUM_CORES=$(CI_JOBS)
	python3 scripts/check_floorplan.py cpr_tile
	$(MAKE) --no-print-directory check-xprop check-slip-proof
