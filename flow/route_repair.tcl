# Post-route timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Fail on signal nets without wires
proc check_wiring { block } {
  set unrouted {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] } {
    utl::error FLW 814 "[llength $unrouted] signal nets have no wires: [lrange $unrouted 0 9]"
  }
}

# Report worst slack at each corner
proc report_slack { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "route repair: %s, %s: setup %.1f ps (total %.1f ps), hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "route repair: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints failing"
}

# Check the routed block
check_wiring $block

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
report_slack extracted
if { [sta::worst_slack_cmd max] >= 0 } {
  exit
}

# Load the global routes
# A cell swap calls into the global router, which crashes until the router holds the block's routes. The
# incremental state is closed again before any swap, because closing it later drops the wires of every net on a
# swapped cell. repair_timing drops those wires too, so the swaps are made here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
global_route -start_incremental
global_route -end_incremental

# Swap cells on failing paths to SLVT
# The flavors of a cell share outline and pins, so every wire stays as routed and the extracted parasitics stay
# valid. Each pass takes the worst path to each endpoint within 5 ps of failing setup and swaps its cells, except
# where the cell output has less than the hold margin at either corner. The path pins are collected first,
# because a slack query between two paths can free the paths that find_timing_paths returned (segmentation fault
# in PathExpanded::expand).
set hold_floor $::env(HOLD_SLACK_MARGIN)
set swaps {}
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set candidates {}
  foreach pin [lsort -unique $pins] {
    if { [$pin is_top_level_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL faster] } {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $faster] } {
        set usable 0
      }
    }
    if { $usable && [get_property $pin slack_min] > $hold_floor } {
      dict set candidates [$inst getName] $faster
    }
  }
  dict for {name faster} $candidates {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $faster]
  }
  set swaps [dict merge $swaps $candidates]
  puts [format "route repair: pass %d swapped %d cells, setup %.1f ps" $pass [dict size $candidates] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if { [dict size $candidates] == 0 } {
    break
  }
}
puts "route repair: [dict size $swaps] cells swapped to SLVT"
report_slack repaired

# Apply the swaps to the written database
set routed [odb::dbDatabase_create]
odb::read_db $routed $results/5_2_route.odb
set routed_block [[$routed getChip] getBlock]
dict for {name faster} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $faster]
}
check_wiring $routed_block
odb::write_db $routed $results/5_2_route.odb
