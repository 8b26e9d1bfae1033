# FRANCOLIN-CPR

NUM_CORES ?= 4
RTL_DIR ?= rtl
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)

.PHONY: tile-synth tile-floorplan tile-gpl tile-checks tile-place tile-report tile-views tile-picture tile-routed-picture tile-cts tile-grt tile-route tile-final tile-handoff
.PHONY: top-synth top-floorplan top-gpl top-checks top-place top-report top-picture top-cts top-grt top-trial top-route top-final top-views top-handoff top-routed-picture
.PHONY: handoff flow-ci check-floorplan utilization utilization-bad

# Tile flow
tile-synth tile-floorplan tile-gpl tile-checks tile-place tile-report tile-views tile-picture tile-routed-picture tile-cts tile-grt tile-route tile-final tile-handoff:
	$(FLOW) BLOCK=cpr_tile $(@:tile-%=%)

# Top flow, on the tile's views; its GDS takes in the tile's
top-synth top-floorplan top-gpl top-checks top-place top-report top-picture top-cts top-grt top-trial top-route: tile-views
	$(FLOW) BLOCK=cpr_top $(@:top-%=%)

top-final top-views top-handoff top-routed-picture: tile-views tile-final
	$(FLOW) BLOCK=cpr_top $(@:top-%=%)

# Hand-off views of both levels from their final databases, one level after
# the other, because both levels' rules may rebuild the tile
handoff:
	$(MAKE) --no-print-directory tile-handoff
	$(MAKE) --no-print-directory top-handoff

# Flow in CI, tile through global placement and its checks
flow-ci: tile-checks

# Floorplan, scan and utilization checks on the placed levels
check-floorplan:
	python3 scripts/check_floorplan.py cpr_tile
	python3 scripts/check_floorplan.py cpr_top

utilization:
	python3 scripts/utilization.py cpr_tile
	python3 scripts/utilization.py cpr_top

# Show the utilization check failing on a tile with half its cells removed
utilization-bad:
	@mkdir -p build/checks
	python3 tests/cases/utilization_bad.py build/cpr_tile/results/asap7/cpr_tile/base/3_place.odb build/checks/utilization_bad.odb
	@if python3 scripts/utilization.py cpr_tile --odb build/checks/utilization_bad.odb; then \
		echo "utilization-bad: the check passed a bad input"; exit 1; \
	else echo "utilization-bad: the check failed on the bad input, as it must"; fi

# Verification and sign-off
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
