# Post-route timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Time the routed block on extracted parasitics at both corners
set ::clock_tree_built 1
source $::env(GRACKLE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc extract_and_report { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}

extract_and_report $results/5_2_route_drt.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "route repair: extracted setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_slack] \
  [sta::time_sta_ui $hold_slack]]
if { $setup_slack >= 0 && $hold_slack >= 0 } {
  puts "route repair: nothing to repair"
  write_db $results/5_2_route.odb
  exit
}

# Record every instance and every net's pins
# A net whose pins changed, or whose cells moved or were resized, loses its wires and is routed again.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on global-route parasitics
# They read about 8 ps more setup slack than extraction on this block, so setup gets that much margin more. The
# global router takes the layers and capacities of the first global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 10 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Remove the wires of every net that changed
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $now } {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route repair: [dict size $changed_cells] cells added, moved or resized, $rerouted nets to route again"

# Route the changed nets
# The global router counts the routed block against the capacities of the first global route, so a few cells
# may read full. The detailed router settles them.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_repair_antennas.log

extract_and_report $results/5_2_route.spef
write_db $results/5_2_route.odb
