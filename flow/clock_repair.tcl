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

# Give registers on upper tree nets a leaf buffer
# The builder leaves a few registers and lockup latches on nets that also drive tree buffers, a whole level ahead
# of the leaves around them. On the placement of run r17 the earliest of them (u_ref_capture.pair_count[3], 250 ps
# at SS) set the clk_tx skew, 24 ps ahead of every register on a leaf. Each group of them within 30 um gets a buffer.
proc is_register { inst } {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}
set leaf_cell BUFx4_ASAP7_75t_SL
set micron [$block getDbUnitsPerMicron]
set leaf_index 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set registers {}
  set repeaters 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [is_repeater [$iterm getInst]] } {
      incr repeaters
    } elseif { [is_register [$iterm getInst]] } {
      lappend registers $iterm
    }
  }
  if { !$repeaters || ![llength $registers] } {
    continue
  }
  set groups {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] group_x group_y members
      if { abs($group_x - $x) + abs($group_y - $y) < 30 * $micron } {
        lappend members $iterm
        lset groups $index [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group x y members
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] clkbuf_upper_$leaf_index]
    set output [odb::dbNet_create $block clknet_upper_$leaf_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [llength $members] registers on [$net getName] behind clkbuf_upper_$leaf_index"
    incr leaf_index
  }
}
detailed_placement

# Time the built tree
# The SDC is read again now that the tree exists, so that the port budgets count from the mean register arrival.
# SRAM clock pins do not count into that mean.
set ::clock_tree_built 1
source $::env(GRACKLE_SDC)
estimate_parasitics -placement

# Buffer the long wires of the tree
# A tree buffer can sit far from its loads: on the placement of run r17 the fourth-level buffer of the south-east
# corner drove 16 leaf buffers 40 to 60 um away through wires of 28 to 46 ps, and the clk_tx registers behind them
# were the latest of the block (351 ps). Where a buffer's wire to a load takes more than 40 ps, the loads beyond
# half that delay get a buffer of their own at their centre. A buffer is kept only where the latest registers below
# those loads get earlier. Without that test, a limit of 30 ps put a buffer ahead of most branches of the lanes' and
# the bank's trees in a tree trial on the same placement, and clk_tx went to 411/140 ps.
set wire_limit 40.0
set wire_cell BUFx16f_ASAP7_75t_SL

proc pin_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Latest register arrival at or one buffer below each load
proc latest_register { iterms } {
  set latest 0.0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { ![is_repeater $inst] } {
      set latest [expr { max($latest, [pin_arrival $iterm]) }]
      continue
    }
    foreach load [[output_net $inst] getITerms] {
      if { [$load isInputSignal] } {
        set latest [expr { max($latest, [pin_arrival $load]) }]
      }
    }
  }
  return $latest
}

set wire_index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match clkbuf_* $name] || ![is_repeater $inst] } {
    continue
  }
  set net [output_net $inst]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set start [get_property [get_pins $name/Y] arrival_max_rise]
  if { ![string is double -strict $start] } {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set wire [expr { [pin_arrival $iterm] - $start }]
      lappend loads [list $iterm $wire]
      set worst [expr { max($worst, $wire) }]
    }
  }
  if { $worst <= $wire_limit || [llength $loads] < 2 } {
    continue
  }
  set far {}
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm wire
    if { $wire > $worst / 2.0 } {
      lappend far $iterm
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set before [latest_register $far]
  set micron [$block getDbUnitsPerMicron]
  set x [expr { double($sum_x) / [llength $far] / $micron }]
  set y [expr { double($sum_y) / [llength $far] / $micron }]
  insert_buffer -buffer_cell $wire_cell -load_pins $pins -location [list $x $y] -buffer_name clkbuf_wire_$wire_index \
    -net_name clknet_wire_$wire_index
  set wire_net [[lindex $far 0] getNet]
  set wire_buffer [[$wire_net getFirstOutput] getInst]
  $wire_net setSigType CLOCK
  estimate_parasitics -placement
  set after [latest_register $far]
  if { $after < $before } {
    puts [format "clock tree: %s wire %.1f ps, %d of %d loads behind %s, latest register %.1f ps, before %.1f ps" \
      $name $worst [llength $far] [llength $loads] [$wire_buffer getName] $after $before]
  } else {
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $wire_buffer
    odb::dbNet_destroy $wire_net
    estimate_parasitics -placement
    puts [format "clock tree: %s wire %.1f ps left, a buffer made its latest register %.1f ps against %.1f ps" \
      $name $worst $after $before]
  }
  incr wire_index
}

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
      } elseif { [is_repeater [$sink getInst]] && ![string match *_sram_* [[$sink getInst] getName]] } {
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

set ::delay_cell BUFx4_ASAP7_75t_SL
set ::branch_nets {}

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
  set tap [$block findInst clktap_sram_$name]
  if { $tap != "NULL" } {
    set tap_net [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
  lassign [$buffer getLocation] x y
  set micron [$block getDbUnitsPerMicron]
  set from $net

  # Tap an upper net beside its driver
  # The long wire to the SRAM then loads the tap alone. Hung directly on a second-level net, u_gram0 and u_gram1
  # made the fourth-level buffers of the west 20 to 39 ps later on the placement of run r17.
  set upper 0
  foreach sink [$net getITerms] {
    if { [$sink isInputSignal] && [is_repeater [$sink getInst]] && ![string match *_sram_* [[$sink getInst] getName]] } {
      set upper 1
    }
  }
  if { $upper } {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] clktap_sram_$name]
    set tap_net [odb::dbNet_create $block clknet_tap_sram_$name]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [expr { $driver_x + [[$driver getMaster] getWidth] }] $driver_y
    $tap setPlacementStatus PLACED
    set from $tap_net
  }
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
  dict set ::branch_nets $name $net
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
  set_branch $name $best 0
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
  dict set branches $name [list [dict get $::branch_nets $name] 0]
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
