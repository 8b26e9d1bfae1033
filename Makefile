# FRANCOLIN-CPR

NUM_CORES ?= 4
RTL_DIR ?= rtl
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-report tile-views
.PHONY: top-synth top-floorplan top-gpl top-place top-report top-cts top-grt
.PHONY: flow-ci check-floorplan utilization

# Tile flow
tile-synth tile-floorplan tile-gpl tile-place tile-report tile-views:
	$(FLOW) BLOCK=cpr_tile $(@:tile-%=%)

# Top flow, on the tile's views
top-synth top-floorplan top-gpl top-place top-report top-cts top-grt: tile-views
	$(FLOW) BLOCK=cpr_top $(@:top-%=%)

# Flow in CI, tile through global placement
flow-ci: tile-gpl

# Floorplan and utilization checks
check-floorplan:
	python3 scripts/check_floorplan.py cpr_tile

utilization:
	python3 scripts/utilization.py cpr_tile

# Verification and sign-off
