# Clock tree completion and timing repair

set block [ord::get_db_block]

# Tree buffers only: an inverter would turn an SRAM clock over
proc is_repeater { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Time the built tree
# The SDC is read again now that the tree exists, so that the port budgets count from the mean register arrival.
# SRAM clock pins do not count into that mean.
set ::clock_tree_built 1
source $::env(GRACKLE_SDC)
estimate_parasitics -placement

# Rising-edge arrival of each clock at a pin, midway between early and late
proc rise_arrivals { pin corner } {
  sta::worst_slack_cmd max
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if { [dict exists $corners $corner] } {
      dict set times $clock [dict get $corners $corner]
    }
  }
  return $times
}

# Latest arrival at the registers that launch into an SRAM's inputs, in the SRAM's clock
proc latest_launch { name clock_pin clock corner } {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [get_full_name $pin] != $clock_pin } {
      lappend inputs $pin
    }
  }
  set latest ""
  set register ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { ![get_property $start is_register_clock] } {
      continue
    }
    set times [rise_arrivals $start $corner]
    if { [dict exists $times $clock] && ($latest == "" || [dict get $times $clock] > $latest) } {
      set latest [dict get $times $clock]
      set register [get_full_name $start]
    }
  }
  return [list $latest $register]
}

proc net_arrival { net clock } {
  set driver [$net getFirstOutput]
  set times [rise_arrivals [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
  return [expr { [dict exists $times $clock] ? [dict get $times $clock] : "" }]
}

# Hang each SRAM clock pin on the register tree
# Candidates are the nets below the SRAM's own root net, through tree buffers only, so that no SRAM moves behind
# a clock gate or behind another SRAM's buffer, and with a driver within 80 um of the clock pin. Each SRAM gets a
# buffer of its own at the pin, because its 25 fF clock pin would slow a shared leaf. The net that puts the pin
# closest to 20 ps ahead of the latest register launching into the SRAM wins, at SS. The lead must stay within
# 40 ps, and the goal of 20 ps leaves room for the coarse steps between the tree's levels.
set lead_goal 20e-12
set lead_tolerance 10e-12
set lead_limit 40e-12
set buffer_cell BUFx8_ASAP7_75t_SL
set ::reach [expr { 80 * [$block getDbUnitsPerMicron] }]

proc pick_net { root_name pin_box clock target } {
  set block [ord::get_db_block]
  set best NULL
  set best_error 0
  set nearest NULL
  set nearest_distance 0
  set pending [list [$block findNet $root_name]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    set driver NULL
    foreach sink [$net getITerms] {
      if { [$sink isOutputSignal] } {
        set driver $sink
      } elseif { [is_repeater [$sink getInst]] && ![string match clkbuf_sram_* [[$sink getInst] getName]] } {
        lappend pending [output_net [$sink getInst]]
      }
    }
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) }]
    if { $nearest == "NULL" || $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
    if { $distance > $::reach } {
      continue
    }
    set time [net_arrival $net $clock]
    if { $time == "" } {
      continue
    }
    set error [expr { abs($time - $target) }]
    if { $best == "NULL" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best == "NULL" } {
    set best $nearest
  }
  if { $best == "NULL" } {
    utl::error FLW 803 "no net of the $root_name tree found"
  }
  return $best
}

# Hang each pin first with 50 ps for its buffer and wire
set through 50e-12
dict for {name connection} $::sram_clock_roots {
  lassign $connection pin_name root_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]

  set clocks [dict keys [rise_arrivals [get_pins -of_objects [get_nets $root_name] -filter "direction == output"] \
    slow]]
  if { [llength $clocks] != 1 } {
    utl::error FLW 802 "$root_name carries [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  lassign [latest_launch $name $name/$pin_name $clock slow] latest register
  if { $latest == "" } {
    utl::error FLW 801 "no register in $clock launches into $name"
  }
  set pin_box [$iterm getBBox]
  set best [pick_net $root_name $pin_box $clock [expr { $latest - $lead_goal - $through }]]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clkbuf_sram_$name]
  set buffered [odb::dbNet_create $block clknet_sram_$name]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  set inst_box [$inst getBBox]
  set micron [$block getDbUnitsPerMicron]
  if { 2 * [$pin_box xCenter] < [$inst_box xMin] + [$inst_box xMax] } {
    set x [expr { [$pin_box xCenter] - $micron - [[$buffer getMaster] getWidth] }]
  } else {
    set x [expr { [$pin_box xCenter] + $micron }]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  dict set ::sram_clock_roots $name [list $pin_name $root_name $clock]
  puts [format "clock tree: %s/%s on %s, latest launch %.1f ps at %s" $name $pin_name [$best getName] \
    [sta::time_sta_ui $latest] $register]
}

# Move each pin whose lead is off its goal, with the delay that its own buffer and wire showed
# That delay differs from the first guess by up to 40 ps with the length of the wire to the buffer, and the new
# loads shift the leaves that they join, so up to three corrected picks follow.
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  dict for {name connection} $::sram_clock_roots {
    lassign $connection pin_name root_name clock
    set iterm [[$block findInst $name] findITerm $pin_name]
    set input [[$block findInst clkbuf_sram_$name] findITerm A]
    set latest [lindex [latest_launch $name $name/$pin_name $clock slow] 0]
    set arrival [dict get [rise_arrivals [get_pins $name/$pin_name] slow] $clock]
    if { abs($latest - $arrival - $lead_goal) <= $lead_tolerance } {
      continue
    }
    set through [expr { $arrival - [net_arrival [$input getNet] $clock] }]
    set best [pick_net $root_name [$iterm getBBox] $clock [expr { $latest - $lead_goal - $through }]]
    if { $best != [$input getNet] } {
      $input disconnect
      $input connect $best
      incr moved
      puts [format "clock tree: %s/%s moved to %s, lead was %.1f ps, %.1f ps through its buffer" $name $pin_name \
        [$best getName] [sta::time_sta_ui [expr { $latest - $arrival }]] [sta::time_sta_ui $through]]
    }
  }
  if { !$moved } {
    break
  }
}

# Report the SRAM clock lead over the latest register launching into each SRAM
estimate_parasitics -placement
dict for {name connection} $::sram_clock_roots {
  lassign $connection pin_name root_name clock
  foreach corner $::env(CORNERS) {
    set latest [lindex [latest_launch $name $name/$pin_name $clock $corner] 0]
    set lead [expr { $latest - [dict get [rise_arrivals [get_pins $name/$pin_name] $corner] $clock] }]
    puts [format "clock tree: %s lead %.1f ps at the %s corner" $name [sta::time_sta_ui $lead] $corner]
    if { $corner == "slow" && $lead > $lead_limit } {
      utl::warn FLW 804 [format "%s lead %.1f ps over %.0f ps" $name [sta::time_sta_ui $lead] \
        [sta::time_sta_ui $lead_limit]]
    }
  }
}
file delete $::env(REPORTS_DIR)/4_clock_skew.rpt
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/4_clock_skew.rpt
  report_clock_latency -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/4_clock_skew.rpt
}
report_tns
report_wns

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
