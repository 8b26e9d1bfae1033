# Floorplan for hand-off

# Write the floorplan stage's database as DEF, with its outline, rows,
# tracks, placed macros and pins, and power grid
set design $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/2_floorplan.odb
file mkdir $::env(HANDOFF_DIR)/floorplan
write_def $::env(HANDOFF_DIR)/floorplan/${design}_floorplan.def
utl::info FLW 951 "Hand-off: wrote floorplan/${design}_floorplan.def from 2_floorplan.odb"
