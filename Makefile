# FRANCOLIN-CPR

NUM_CORES ?= 4
RTL_DIR ?= rtl
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)

.PHONY: tile-synth tile-floorplan tile-gpl tile-checks tile-place tile-report tile-views tile-picture tile-cts
.PHONY: top-synth top-floorplan top-gpl top-checks top-place top-report top-picture top-cts top-grt top-trial
.PHONY: flow-ci check-floorplan utilization

# Tile flow
tile-synth tile-floorplan tile-gpl tile-checks tile-place tile-report tile-views tile-picture tile-cts:
	$(FLOW) BLOCK=cpr_tile $(@:tile-%=%)

# Top flow, on the tile's views
top-synth top-floorplan top-gpl top-checks top-place top-report top-picture top-cts top-grt top-trial: tile-views
	$(FLOW) BLOCK=cpr_top $(@:top-%=%)

# Flow in CI, tile through global placement and its checks
flow-ci: tile-checks

# Floorplan, scan and utilization checks on the placed levels
check-floorplan:
	python3 scripts/check_floorplan.py cpr_tile
	python3 scripts/check_floorplan.py cpr_top

utilization:
	python3 scripts/utilization.py cpr_tile
	python3 scripts/utilization.py cpr_top

# Verification and sign-off
include flow/checks.mk
include flow/ci.mk
