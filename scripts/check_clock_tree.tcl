# Clock tree check after clock tree synthesis

# Limits in ps, at SS. Insertion delay and skew bind clk_tx and clk_orx; clk_ctl is reported.
set insertion_limit 350.0
set skew_limit 80.0
set lead_limit 40.0
set bound_clocks {clk_tx clk_orx}
set reported_clocks {clk_tx clk_orx clk_ctl}

set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "build/flow/results/asap7/grackle_dpd/base/4_cts.odb" }]
set sdc [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/grackle_dpd_func.sdc" }]
set platform [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] \
  platforms asap7]

proc fail { text } {
  puts "FAIL clock_tree: $text"
  exit 1
}

foreach file [list $database $sdc scripts/corner_libraries.tcl $platform/setRC.tcl] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}

# Load the tree at SS
puts "clock_tree: reading $database"
read_db $database
source scripts/corner_libraries.tcl
puts "clock_tree: SS Liberty of [join [read_corner_libraries SS] {, }]"
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Remove the OCV derates, so that insertion and skew are those of the tree itself
unset_timing_derate

# Estimate wires as the flow does after the tree, clock nets on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Collect the arrival of each clock's rising edge at every sink
# Sinks are the clock pins of flops, latches and SRAMs. Clock gates are part of the tree and are not sinks.
set arrivals {}
set clock_of {}
set pin_of {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set inst [get_full_name [get_cells -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    fail "no arrival at [get_full_name $pin]"
  }
  dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  dict set clock_of $inst $clock
  dict set pin_of $inst [list $pin $arrival]
}
puts "clock_tree: [dict size $pin_of] sinks with one clock, $unclocked with none or several"

set misses {}
set summary {}

# Measure insertion delay and skew per clock
foreach clock $reported_clocks {
  if { ![dict exists $arrivals $clock] } {
    fail "clock $clock reaches no sink"
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr { $latest - $earliest }]
  set bound [expr { $clock in $bound_clocks }]
  set verdict ""
  if { $bound && $latest > $insertion_limit } {
    lappend misses "$clock insertion"
    append verdict " insertion over"
  }
  if { $bound && $skew > $skew_limit } {
    lappend misses "$clock skew"
    append verdict " skew over"
  }
  puts [format "clock_tree: %-7s %6d sinks  insertion %6.1f ps  skew %6.1f ps%s" $clock [llength $sorted] \
    $latest $skew [expr { $bound ? $verdict : " (reported only)" }]]
  puts "clock_tree:         latest $latest_pin, earliest $earliest_pin"
  lappend summary [format "%s %.0f/%.0f" $clock $latest $skew]
}

# Measure the lead of each SRAM clock pin over its interface registers
# These are the registers that start paths into its inputs or end paths from its outputs, in its own clock.
set worst_lead ""
foreach macro [[ord::get_db_block] getInsts] {
  set name [$macro getName]
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  if { ![dict exists $pin_of $name] } {
    fail "the clock pin of $name has no clock or more than one"
  }
  set inst [get_cells $name]
  lassign [dict get $pin_of $name] clock_pin sram_arrival
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { $pin != $clock_pin } {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $start is_register_clock] } {
      dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if { [string first / [get_full_name $end]] >= 0 } {
      dict set registers [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  set leads {}
  foreach register [dict keys $registers] {
    if { [dict exists $pin_of $register] && [dict get $clock_of $register] == [dict get $clock_of $name] } {
      lappend leads [expr { [lindex [dict get $pin_of $register] 1] - $sram_arrival }]
    }
  }
  if { ![llength $leads] } {
    fail "no interface register found for $name"
  }
  set most [tcl::mathfunc::max {*}$leads]
  set least [tcl::mathfunc::min {*}$leads]
  set total 0.0
  foreach lead $leads {
    set total [expr { $total + $lead }]
  }
  set mean [expr { $total / [llength $leads] }]
  set verdict ""
  if { $most > $lead_limit } {
    lappend misses "$name lead"
    set verdict " over"
  }
  puts [format "clock_tree: %-18s clock %6.1f ps  lead over %4d registers %6.1f to %6.1f ps, mean %6.1f ps%s" \
    $name $sram_arrival [llength $leads] $least $most $mean $verdict]
  if { $worst_lead == "" || $most > $worst_lead } {
    set worst_lead $most
  }
}
if { $worst_lead == "" } {
  fail "no SRAM clock pin among the sinks"
}
lappend summary [format "SRAM lead %.0f" $worst_lead]

set figures "[join $summary {, }] ps (insertion/skew limits $insertion_limit/$skew_limit, lead $lead_limit)"
if { [llength $misses] } {
  puts "FAIL clock_tree: [join $misses {, }]; $figures"
  exit 1
}
puts "PASS clock_tree: $figures"
