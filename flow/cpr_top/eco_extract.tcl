# cpr_top routed ECO extraction (6_1_eco.spef), ahead of each ECO session

# Extraction drops the detailed router's patches (min-area and the like)
# from the database it runs on, so it runs in a session of its own that
# writes only the SPEF: the run of a7cd9ce extracted and then wrote the
# database, and sign-off's routing check found 22,221 M2 min-area and
# 2,696 M3 corner-spacing markers in it. Swaps leave every wire, so one
# SPEF serves both rounds.
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# Rename each net that shares its name with an instance, ahead of any
# extraction. The SPEF reader takes such a net's inner nodes (name:index)
# for pins of the instance and drops them: the final report of the flow of
# af80564 warned STA-1652 on clock_reach_23:61, a far-sink buffer and the
# clock net that it drives.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 998 "ECO: $renamed nets renamed apart from the instance of the same name"
write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
utl::info FLW 987 "ECO: wrote 6_1_eco.spef"
