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
set lead_floor -10e-12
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

# Bring each lead to its goal by measuring
# Each SRAM's branch is a tree net, a chain of delay buffers beside the SRAM and its own buffer. A round measures
# every lead at SS and changes each branch whose lead is off the goal: a pin that is early gets delay buffers, as
# many as the lead over the goal takes at the step that the last change showed, and a pin that is late loses
# delay buffers or, with none left, moves to the tree net that drives its net, which is always earlier. Every
# branch measured is kept with its lead, and a branch is never tried twice, so the search cannot swing between
# two nets as the pick by prediction did (u_raw_fb went between leads of -6.7 and 50.7 ps at every round). Every
# lead is measured again in each round, since a branch moved onto a net slows the other pins below it. A pin up
# to 10 ps later than its latest register stays on its net: moving it up the tree hangs a long wire on a higher
# level, which slowed another SRAM under that level by 34 ps in a trial on this placement. The branch kept is the
# one measured closest to the goal within -10 to 40 ps: a pin much later than its registers would lengthen the
# tree's insertion delay and skew, and one more than 40 ps ahead breaks the lead limit.
set ::delay_cell BUFx4_ASAP7_75t_SL

proc measured_lead { name pin_name clock } {
  set latest [lindex [latest_launch $name $name/$pin_name $clock slow] 0]
  set arrival [dict get [rise_arrivals [get_pins $name/$pin_name] slow] $clock]
  return [expr { $latest - $arrival }]
}

# The tree net that drives the driver of a net, or NULL at the SRAM's root
proc parent_net { net root_name } {
  if { [$net getName] == $root_name } {
    return NULL
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  return [$input getNet]
}

# Hang an SRAM's own buffer on a tree net through a chain of delay buffers
proc set_branch { name net count } {
  set block [ord::get_db_block]
  set buffer [$block findInst clkbuf_sram_$name]
  set input [$buffer findITerm A]
  $input disconnect
  set k 0
  while { [set old [$block findInst clkdly_sram_${name}_$k]] != "NULL" } {
    set old_net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
    incr k
  }
  lassign [$buffer getLocation] x y
  set micron [$block getDbUnitsPerMicron]
  set from $net
  for { set k 0 } { $k < $count } { incr k } {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] clkdly_sram_${name}_$k]
    set out [odb::dbNet_create $block clknet_dly_sram_${name}_$k]
    $out setSigType CLOCK
    [$delay findITerm A] connect $from
    [$delay findITerm Y] connect $out
    $delay setLocation $x [expr { $y + ($k + 1) * $micron }]
    $delay setPlacementStatus PLACED
    set from $out
  }
  $input connect $from
}

proc branch_score { lead goal floor limit } {
  set score [expr { abs($lead - $goal) }]
  if { $lead < $floor || $lead > $limit } {
    set score [expr { $score + 1.0 }]
  }
  return $score
}

set step_guess 15e-12
set branches {}
set tried {}
dict for {name connection} $::sram_clock_roots {
  dict set branches $name [list [[[$block findInst clkbuf_sram_$name] findITerm A] getNet] 0]
  dict set tried $name {}
}
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set changed 0
  dict for {name connection} $::sram_clock_roots {
    lassign $connection pin_name root_name clock
    lassign [dict get $branches $name] net count
    set lead [measured_lead $name $pin_name $clock]
    set key "[$net getName] $count"
    dict set tried $name $key [list $net $count $lead]

    # The delay of one chain buffer, from the last two branches on the same net
    set step $step_guess
    foreach {other_key other} [dict get $tried $name] {
      lassign $other other_net other_count other_lead
      if { [$other_net getName] == [$net getName] && $other_count != $count } {
        set step [expr { max(5e-12, abs($other_lead - $lead) / abs($other_count - $count)) }]
      }
    }
    if { abs($lead - $lead_goal) <= $lead_tolerance } {
      continue
    }
    if { $lead > $lead_goal } {
      set next_net $net
      set next_count [expr { $count + max(1, round(($lead - $lead_goal) / $step)) }]
    } elseif { $count > 0 } {
      set next_net $net
      set next_count [expr { max(0, $count - max(1, round(($lead_goal - $lead) / $step))) }]
    } elseif { $lead >= $lead_floor } {
      # Late by less than the floor on the net it hangs from: the earlier net would load a higher level of the
      # tree with the long wire to this pin and slow every register under it
      continue
    } else {
      set next_net [parent_net $net $root_name]
      set next_count 0
      if { $next_net == "NULL" } {
        continue
      }
    }
    if { [dict exists $tried $name "[$next_net getName] $next_count"] } {
      continue
    }
    set_branch $name $next_net $next_count
    dict set branches $name [list $next_net $next_count]
    incr changed
    puts [format "clock tree: %s/%s lead %.1f ps on %s with %d delay buffers, now %s with %d" $name $pin_name \
      [sta::time_sta_ui $lead] [$net getName] $count [$next_net getName] $next_count]
  }
  if { !$changed } {
    break
  }
}

# Keep the best branch measured
set changed 0
dict for {name connection} $::sram_clock_roots {
  set best ""
  foreach {key branch} [dict get $tried $name] {
    if { $best == "" || [branch_score [lindex $branch 2] $lead_goal $lead_floor $lead_limit] < \
      [branch_score [lindex $best 2] $lead_goal $lead_floor $lead_limit] } {
      set best $branch
    }
  }
  lassign $best net count lead
  lassign [dict get $branches $name] current_net current_count
  if { [$net getName] != [$current_net getName] || $count != $current_count } {
    set_branch $name $net $count
    incr changed
  }
  puts [format "clock tree: %s kept on %s with %d delay buffers, lead %.1f ps when measured" $name \
    [$net getName] $count [sta::time_sta_ui $lead]]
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
