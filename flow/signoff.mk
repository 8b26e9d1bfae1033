# Whole sign-off of both levels, from a clean checkout to GDS

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-top signoff-checks

# Build and sign off each level, then run the project's own checks; every
# step runs even when an earlier one fails, and the summary counts them
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/steps.txt
	@for step in signoff-tile signoff-top signoff-checks; do \
		echo "== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory -k $$step NUM_CORES=$(SIGNOFF_JOBS); then verdict=passed; else verdict=failed; fi; \
		echo "$$step $$verdict $$(( $$(date +%s) - start )) s" | tee -a build/signoff/steps.txt; \
	done
	@cat build/signoff/steps.txt
	@! grep -q ' failed ' build/signoff/steps.txt

signoff-tile: tile-handoff
	signoff run signoff/cpr_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: top-handoff
	signoff run signoff/cpr_top.toml -j $(SIGNOFF_JOBS)

# Own checks on the routed levels and the RTL
signoff-checks: tile-final top-final
	python3 scripts/utilization.py cpr_tile
	python3 scripts/utilization.py cpr_top
	python3 scripts/check_floorplan.py cpr_tile
	python3 scripts/check_floorplan.py cpr_top
	$(MAKE) --no-print-directory check-xprop check-slip-proof
