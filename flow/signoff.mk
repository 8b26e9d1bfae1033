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

# A level's step passes only on SIGNOFF PASS: the command ends without an
# error on SIGNOFF OPEN too
signoff-tile: tile-handoff
	@mkdir -p build/signoff
	signoff run signoff/cpr_tile.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/cpr_tile.log
	@grep -q '^SIGNOFF PASS cpr_tile' build/signoff/cpr_tile.log

signoff-top: top-handoff
	@mkdir -p build/signoff
	signoff run signoff/cpr_top.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/cpr_top.log
	@grep -q '^SIGNOFF PASS cpr_top' build/signoff/cpr_top.log

# Own checks on the routed levels and the RTL, each also shown to fail on a
# bad input
OWN_CHECKS := utilization check-floorplan check-scan-shift check-flat-timing check-skew check-vt-mix \
	check-xprop check-slip-proof check-tile-bench check-sdc
BAD_CHECKS := utilization-bad check-scan-shift-bad check-flat-timing-bad check-skew-bad check-vt-mix-bad \
	check-tile-bench-bad check-sdc-bad

signoff-checks: tile-final top-final
	@rm -f build/signoff/checks.txt
	@for check in $(OWN_CHECKS) $(BAD_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; fi; \
		echo "$$check $$verdict" | tee -a build/signoff/checks.txt; \
	done
	@cat build/signoff/checks.txt
	@! grep -q ' failed$$' build/signoff/checks.txt
