# Continuous integration and the README's test command

CI_DIR ?= build/ci
CI_SOURCE_CHECKS := lock,design,bench,coverage,mutants

# Share out the 15 cores of the CI machine. The top's mutants take the most,
# because their proofs and runs come after a long serial proof and end last.
# A flow stage uses about two cores, and an early run one core for each mode
# and corner.
CI_TOP_JOBS ?= 11
CI_TILE_JOBS ?= 4
CI_FLOW_CORES ?= 8
CI_EARLY_JOBS ?= 3

TILE_RESULTS := build/cpr_tile/results/asap7/cpr_tile/base
TOP_RESULTS := build/cpr_top/results/asap7/cpr_top/base

CI_STEPS := ci-model ci-top-sources ci-tile-sources ci-xprop ci-slip-proof ci-sdc \
	ci-tile-gpl ci-tile-flow-checks ci-tile-early ci-tile-place ci-tile-floorplan \
	ci-tile-views ci-top-synth ci-top-early ci-faults

.PHONY: ci $(CI_STEPS)

# Run every step once the steps that it needs have passed, independent steps
# together, then print the verdict of each step
ci:
	@rm -rf $(CI_DIR)/steps
	@mkdir -p $(CI_DIR)/steps
	@date +%s > $(CI_DIR)/steps/.start
	@$(MAKE) --no-print-directory --keep-going --jobs --output-sync=target $(CI_STEPS) || true
	@echo "== summary"
	@for step in $(CI_STEPS); do \
		cat $(CI_DIR)/steps/$$step 2>/dev/null || echo "$$step failed, not run because a step that it needs failed"; \
	done > $(CI_DIR)/steps.txt
	@cat $(CI_DIR)/steps.txt
	@passed=$$(grep -c '^[^ ]* passed ' $(CI_DIR)/steps.txt); failed=$$(grep -vc '^[^ ]* passed ' $(CI_DIR)/steps.txt); \
		echo "$$passed passed, $$failed failed"; \
		test $$failed -eq 0

# Run a step's command with its output in its own log, record the verdict and
# the times, then print the log whole. The command runs without this make's
# flags, so that the flow's own make stays serial and stops at its first error.
$(CI_STEPS):
	@mkdir -p $(CI_DIR)/steps
	@start=$$(date +%s); origin=$$(cat $(CI_DIR)/steps/.start 2>/dev/null || echo $$start); \
		unset MAKEFLAGS MFLAGS; \
		if ( $(ci_command) ) > $(CI_DIR)/$@.log 2>&1; then verdict=passed; else verdict=failed; fi; \
		end=$$(date +%s); \
		echo "$@ $$verdict $$(( end - start )) s, from $$(( start - origin )) s to $$(( end - origin )) s" > $(CI_DIR)/steps/$@
	@echo "== $@ ($(CI_DIR)/$@.log)"
	@cat $(CI_DIR)/$@.log
	@cat $(CI_DIR)/steps/$@
	@grep -q '^[^ ]* passed ' $(CI_DIR)/steps/$@

# Check the model against the specification's rules
ci-model: ci_command = cd model && python3 -m pytest -q test_model.py

# Check both levels' sources, bench, coverage and mutants
ci-top-sources: ci_command = signoff run signoff/cpr_top.toml --only $(CI_SOURCE_CHECKS) -j $(CI_TOP_JOBS) --out $(CI_DIR)/top
ci-tile-sources: ci_command = signoff run signoff/cpr_tile.toml --only $(CI_SOURCE_CHECKS) -j $(CI_TILE_JOBS) --out $(CI_DIR)/tile

# Check that every clock uncertainty of the constraints and the flow's Tcl
# gives setup and hold, on the project's files and on the bad cases
ci-sdc: ci_command = $(MAKE) --no-print-directory check-sdc check-sdc-bad

# Plant each level's faults in a copy of the project and require the test
# that catches it to fail, once the flow steps have stopped writing to build/
ci-faults: ci-top-early
ci-faults: ci_command = signoff run signoff/cpr_tile.toml --only faults -j 2 --out $(CI_DIR)/faults_tile \
	&& signoff run signoff/cpr_top.toml --only faults -j 2 --out $(CI_DIR)/faults_top

# Run the four-state check and the slip counter proof on the RTL
ci-xprop: ci_command = $(MAKE) --no-print-directory check-xprop
ci-slip-proof: ci_command = $(MAKE) --no-print-directory check-slip-proof

# Build the tile through global placement, then run the flow's checks on it
ci-tile-gpl: ci_command = $(MAKE) --no-print-directory tile-gpl NUM_CORES=$(CI_FLOW_CORES)

ci-tile-flow-checks: ci-tile-gpl
ci-tile-flow-checks: ci_command = $(MAKE) --no-print-directory flow-ci NUM_CORES=$(CI_FLOW_CORES)

# Hold the tile's constraints to the limits before routing
ci-tile-early: ci-tile-gpl
ci-tile-early: ci_command = signoff run signoff/cpr_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(CI_EARLY_JOBS) --out $(CI_DIR)/early_tile

# Place the tile in detail for the floorplan check and the top's views of it
ci-tile-place: ci-tile-gpl
ci-tile-place: ci_command = $(MAKE) --no-print-directory tile-place NUM_CORES=$(CI_FLOW_CORES)

ci-tile-floorplan: ci-tile-place
ci-tile-floorplan: ci_command = python3 scripts/check_floorplan.py cpr_tile

# Synthesize the top on the placed tile's views, then hold its constraints to
# the limits. The top's early run ends the longest chain of steps, when the
# other steps have freed their cores.
ci-tile-views: ci-tile-place
ci-tile-views: ci_command = $(MAKE) --no-print-directory tile-views VIEW_SOURCE=3_place NUM_CORES=$(CI_FLOW_CORES)

ci-top-synth: ci-tile-views
ci-top-synth: ci_command = $(MAKE) --no-print-directory -f flow/flow.mk BLOCK=cpr_top NUM_CORES=$(CI_FLOW_CORES) synth

ci-top-early: ci-top-synth
ci-top-early: ci_command = signoff run signoff/cpr_top.toml --early $(TOP_RESULTS)/1_synth.v -j $(CI_FLOW_CORES) --out $(CI_DIR)/early_top
