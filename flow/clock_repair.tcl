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

proc rise_arrival { pin corner } {
  sta::worst_slack_cmd max
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if { [dict exists $corners $corner] } {
      return [dict get $corners $corner]
    }
  }
  return {}
}

proc mean_arrival { instances corner } {
  set times {}
  foreach name $instances {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if { [get_property $pin direction] == "input" && [sta::is_clock $pin] } {
        set time [rise_arrival $pin $corner]
        if { $time != "" } {
          lappend times $time
        }
      }
    }
  }
  if { ![llength $times] } {
    return {}
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Hang each SRAM clock pin on the register tree
# Candidates are the nets below the SRAM's own root net, through tree buffers only, so that no SRAM moves behind
# a clock gate or behind another SRAM's buffer, and with a driver within 80 um of the clock pin. Each SRAM gets a
# buffer of its own at the pin, because its 25 fF clock pin would slow a shared leaf. The net whose arrival at SS
# plus 50 ps for that buffer and its wire comes closest to 10 ps ahead of the mean arrival at the registers that
# feed the SRAM wins. The registers' own spread comes on top, and every lead must stay within 40 ps.
set lead 10e-12
set buffer_delay 50e-12
set buffer_cell BUFx8_ASAP7_75t_SL
set ::reach [expr { 80 * [$block getDbUnitsPerMicron] }]

proc pick_net { root_name pin_box target } {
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
    set time [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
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

proc driver_arrival { net } {
  set driver [$net getFirstOutput]
  return [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
}

dict for {name connection} $::sram_clock_roots {
  lassign $connection pin_name root_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]

  set inputs {}
  foreach other [$inst getITerms] {
    if { [$other isInputSignal] && [$other getNet] != "NULL" } {
      lappend inputs [get_pins $name/[[$other getMTerm] getName]]
    }
  }
  set feeding {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [string first / [get_full_name $start]] >= 0 } {
      dict set feeding [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  set target [mean_arrival [dict keys $feeding] slow]
  if { $target == "" } {
    utl::error FLW 801 "no clocked register feeds $name"
  }
  set pin_box [$iterm getBBox]
  set best [pick_net $root_name $pin_box [expr { $target - $lead - $buffer_delay }]]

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
  dict set ::sram_clock_roots $name [list $pin_name $root_name [dict keys $feeding]]
  puts "clock tree: $name/$pin_name on [$best getName] through [$buffer getName]"
}

# Hang each SRAM again with the delay that its own buffer and wire showed
# The delay from the chosen net's driver to the SRAM pin differs from the first guess by up to 40 ps, with the
# length of the wire to the buffer, so one corrected pick follows.
estimate_parasitics -placement
dict for {name connection} $::sram_clock_roots {
  lassign $connection pin_name root_name feeding
  set iterm [[$block findInst $name] findITerm $pin_name]
  set input [[$block findInst clkbuf_sram_$name] findITerm A]
  set through [expr { [rise_arrival [get_pins $name/$pin_name] slow] - [driver_arrival [$input getNet]] }]
  set target [expr { [mean_arrival $feeding slow] - $lead - $through }]
  set best [pick_net $root_name [$iterm getBBox] $target]
  if { $best != [$input getNet] } {
    $input disconnect
    $input connect $best
    puts [format "clock tree: %s/%s moved to %s, %.1f ps through its buffer" $name $pin_name [$best getName] \
      [sta::time_sta_ui $through]]
  }
}

# Report the SRAM clock lead over the registers that feed each SRAM
estimate_parasitics -placement
dict for {name connection} $::sram_clock_roots {
  lassign $connection pin_name root_name feeding
  set pin [get_pins $name/$pin_name]
  foreach corner $::env(CORNERS) {
    set lead [expr { [mean_arrival $feeding $corner] - [rise_arrival $pin $corner] }]
    puts [format "clock tree: %s lead %.1f ps at the %s corner" $name [sta::time_sta_ui $lead] $corner]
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
