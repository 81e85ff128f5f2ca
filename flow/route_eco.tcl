# Post-route ECO: slew, useful skew for the last setup misses, and hold at every corner in both modes
#
# The stage runs after the post-route repair, on 5_2_route.odb, in sessions of its own (GRACKLE_ECO_STEP):
#   extract  extracts the block and writes 5_2_route_eco.spef; extraction rebuilds every wire in order and drops
#            the router's patches, so this session writes no database
#   skew     reads that SPEF with the flow constraints (functional mode, scan_en free) at the slow, typical and
#            fast corners, repairs slew and capacitance, delays the clock of registers whose data arrive late,
#            and repairs hold
#   hold     reads the SPEF with the constraints of one mode (GRACKLE_ECO_MODE, func or shift) at one corner
#            (CORNERS) and repairs hold there; in shift mode the clock gates pass the clock. The port delays refer
#            to the register whose clock arrives nearest the mean, which the constraints choose from the corners
#            loaded, so one corner at a time gives the same register as sign-off, which times each corner alone.
#   route    routes the nets that the edits changed
# The Makefile runs extract, skew, extract, hold in each mode at each corner, and route. The editing sessions
# legalize their new cells alone, so routed cells keep their places, give the changed nets new global routes,
# remove their detailed wires, and write 5_2_route.odb again. The hold sessions see the nets changed before them
# without wires, which leaves those wires' load out of their timing. The routing runs in a session of its own,
# because the router beside the timing of three corners would not fit in memory.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set step $::env(GRACKLE_ECO_STEP)
set spef $results/5_2_route_eco.spef

if { $step == "extract" } {
  # The technology LEF gives the cut layers no resistance, so the extractor would take vias as ideal. Each cut
  # layer takes the platform's via resistance (setRC.tcl, in kilohms), as the sign-off extraction does.
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  foreach line [split [read $rc] \n] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms] } {
      [[ord::get_db_tech] findLayer $via] setResistance [expr { $kohms * 1000.0 }]
      incr cuts
    }
  }
  close $rc
  if { $cuts == 0 } {
    utl::error FLW 834 "route eco: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "route eco: $cuts cut layers take the platform's via resistance"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "route eco: parasitics written to $spef"
  exit
}
if { $step == "route" } {
  # A pin that the router found without an access point in an earlier attempt (DRT-1231, on nets that the
  # edits did not touch) has its net's wires removed, so that the net is routed again from its pins
  set pins [expr { [info exists ::env(GRACKLE_ECO_PINS)] ? $::env(GRACKLE_ECO_PINS) : "" }]
  # The names come as the router prints them, with escaped brackets, so they are split as text, not as a list
  foreach pin [split $pins] {
    if { $pin == "" } {
      continue
    }
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr { $cut - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 836 "route eco: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 837 "route eco: pin $pin is on no net"
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route eco: wires of [$net getName] removed for pin $pin"
  }
  source $::env(FLOW_DIR)/route_gcells.tcl
  set drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  source $::env(FLOW_DIR)/route_gcells_restore.tcl
  if { ![file exists $drc] || [file size $drc] > 0 } {
    utl::error FLW 832 "route eco: the router left violations or no report in $drc"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] } {
    utl::error FLW 831 "route eco: [llength $unrouted] signal nets have no wires: [lrange $unrouted 0 9]"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
  write_db $results/5_2_route.odb
  puts "route eco: routed and written"
  exit
}
if { $step ni {skew hold} } {
  utl::error FLW 830 "route eco: GRACKLE_ECO_STEP must be extract, skew, hold or route, not '$step'"
}
set mode [expr { $step == "skew" ? "func" : $::env(GRACKLE_ECO_MODE) }]
if { $mode ni {func shift} } {
  utl::error FLW 833 "route eco: GRACKLE_ECO_MODE must be func or shift, not '$mode'"
}
set label "$step $mode [join $::env(CORNERS) {, }]"

# The parasitics come before the constraints: the port delays refer to the register whose clock arrives nearest
# the mean, which the constraints choose when they are read
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# Clock the registers behind the gates in shift mode
if { $mode == "shift" } {
  source $::env(FLOW_DIR)/shift_gates.tcl
  open_clock_gates $block "route eco"
}
set ::clock_tree_built 1
source [expr { $mode == "func" ? $::env(GRACKLE_SDC) : $::env(GRACKLE_SHIFT_SDC) }]
set_propagated_clock [all_clocks]

# Worst slack at each corner
proc report_slack { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "route eco: %s %s, %s: setup %.1f ps, hold %.1f ps" $::label $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "route eco: $::label $stage, [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints failing"
}
report_slack before

# Names of the block's cells before the edits
set originals [dict create]
foreach inst [$block getInsts] {
  dict set originals [$inst getName] [[$inst getMaster] getName]
}

# The incremental global router follows the edits and routes the nets that they change
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
global_route -start_incremental

# Repair slew and capacitance on the routed parasitics
# Routed slews come out a little over the placement's estimate, so the nets within 5% of a limit at any corner
# are buffered or their drivers resized here, and the changed nets are routed again below.
if { $step == "skew" } {
  repair_design -slew_margin 5 -cap_margin 5
  report_slack "slew repaired"
}

# Useful skew
# A register whose data arrive late gets its clock from a buffer inserted between its leaf net and its clock pin,
# so that it captures later. Only registers qualify whose own outputs have the delay to spare in setup and whose
# D input has it to spare in hold (the SI input is left to the shift session), with the margins below. Registers
# of one leaf net that need a delay share the buffer, and a register that still misses the target in the next
# pass gets another buffer behind the first. Paths between different clocks are left alone. The target leaves
# 5 ps of setup slack; the flow's extraction gave sign-off's setup slack to 0.1 ps on run r18.
set skew_cell BUFx2_ASAP7_75t_L
set skew_target 5
set skew_setup_margin 10
set skew_stage 20
set skew_hold_margin [expr { $::env(HOLD_SLACK_MARGIN) + 10 }]
set skew_passes 6
set skew_count 0
if { $step == "skew" } {
  for { set pass 1 } { $pass <= $skew_passes } { incr pass } {
    set groups [dict create]
    # Collect the endpoints first: a slack query between two paths can free the paths that find_timing_paths
    # returned
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $skew_target] {
      set end [get_property $path endpoint]
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      if { $start_clock == "" || $end_clock == "" || [get_name $start_clock] != [get_name $end_clock] } {
        continue
      }
      lappend ends [list [get_full_name $end] [get_property $path slack]]
    }
    foreach entry $ends {
      lassign $entry end_name slack
      set end [get_pins $end_name]
      if { [llength $end] != 1 || [get_name $end] ni {D} } {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $end]]
      set clock_pin [get_pins -quiet $inst_name/CLK]
      if { [llength $clock_pin] != 1 } {
        continue
      }
      set need [expr { $skew_target - $slack }]
      set spare_out 1e9
      foreach out [get_pins -quiet $inst_name/Q*] {
        set spare_out [expr { min($spare_out, [get_property $out slack_max] - $skew_setup_margin) }]
      }
      set spare_hold [expr { [get_property $end slack_min] - $skew_hold_margin }]
      # One buffer delays the clock by about 18 ps at the slow corner (run r18), so the spares must hold that
      if { min($spare_out, $spare_hold) < $skew_stage } {
        puts [format "route eco: %s not delayed (needs %.1f ps, outputs spare %.1f ps, hold spares %.1f ps)" \
          $inst_name $need $spare_out $spare_hold]
        continue
      }
      set net [get_full_name [get_nets -of_objects $clock_pin]]
      dict lappend groups $net $clock_pin
    }
    if { [dict size $groups] == 0 } {
      break
    }
    dict for {net pins} $groups {
      set xs 0
      set ys 0
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr { $xs / [llength $pins] / double($dbu) }] [expr { $ys / [llength $pins] / double($dbu) }]]
      incr skew_count
      insert_buffer -buffer_cell $skew_cell -net [get_nets $net] -load_pins [lsort -unique $pins] \
        -location $location -buffer_name eco_skew_$skew_count -net_name eco_skew_net_$skew_count
    }
    puts [format "route eco: skew pass %d, %d buffers on %d leaf nets, setup %.1f ps" $pass $skew_count \
      [dict size $groups] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  report_slack skewed
}

# Hold at every corner
# The margin is smaller than the flow's HOLD_SLACK_MARGIN: the slack here is that of the extracted block, and the
# typical corner, which no earlier step repairs, has a few hundred endpoints under the flow's margin.
set eco_hold_margin 8
repair_timing -hold -hold_margin $eco_hold_margin
report_slack repaired

# Legalize the new and resized cells alone
set added {}
set changed [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $originals [$inst getName]] || [dict get $originals [$inst getName]] != [[$inst getMaster] getName] } {
    lappend added $inst
    dict set changed [$inst getName] 1
  }
}
puts "route eco: $label added [llength $added] cells"
if { [llength $added] == 0 } {
  global_route -end_incremental
  exit
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route eco: $label leaves [dict size $touched] nets to be routed again"
write_db $results/5_2_route.odb
puts "route eco: $label written"
