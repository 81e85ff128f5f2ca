# Post-route timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Check the wiring and keep the routed block as it is
# Every repair tried here broke the routing: buffering and resizing made the detailed router take the block as
# unrouted, and a threshold-voltage swap, with the global router's incremental state that the resizer needs,
# dropped the wires of the swapped cells' nets.
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 814 "$unrouted signal nets have no wires"
}

# Write the database before extraction, since extraction rebuilds every wire in order and drops the router's
# patches and line-end extensions (corner spacing, V1 enclosure and missing GDS shapes in run r08)
write_db $results/5_2_route.odb

# Time the routed block on extracted parasitics at both corners
set ::clock_tree_built 1
source $::env(GRACKLE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_drt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_2_route_drt.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts [format "route repair: extracted setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

