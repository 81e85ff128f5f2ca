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

# Estimate wires as the flow does after the tree, clock nets on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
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

# Measure the lead of each SRAM clock pin over the latest register that launches into the SRAM
# Arrivals keep the constraints' derates and are taken midway between early and late, as the clock tree step
# takes them when it picks each SRAM's tree net. Registers that capture the read data do not count.
if { [info commands ::clock_arrival::at_vertex] == "" } {
  fail "$sdc does not load the mean clock arrival procedures"
}
set corners [sta::scenes]
if { [llength $corners] != 1 } {
  fail "[llength $corners] corners loaded, one expected"
}
set corner [lindex $corners 0]
set misses {}
set summary {}
set worst_lead ""
foreach macro [[ord::get_db_block] getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set name [$macro getName]
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      lappend clock_pins $pin
    }
  }
  if { [llength $clock_pins] != 1 } {
    fail "$name has [llength $clock_pins] clock pins"
  }
  set clock_pin [lindex $clock_pins 0]
  set times [rise_arrivals $clock_pin $corner]
  if { [dict size $times] != 1 } {
    fail "the clock pin of $name has [dict size $times] clocks"
  }
  set clock [lindex [dict keys $times] 0]
  set sram_arrival [dict get $times $clock]
  lassign [latest_launch $name [get_full_name $clock_pin] $clock $corner] latest register
  if { $latest == "" } {
    fail "no register in $clock launches into $name"
  }
  set lead [expr { ($latest - $sram_arrival) * 1e12 }]
  set verdict ""
  if { $lead > $lead_limit } {
    lappend misses "$name lead"
    set verdict " over"
  }
  puts [format "clock_tree: %-18s clock %6.1f ps  latest launch %6.1f ps  lead %6.1f ps%s" $name \
    [expr { $sram_arrival * 1e12 }] [expr { $latest * 1e12 }] $lead $verdict]
  puts "clock_tree:         latest launch at $register"
  if { $worst_lead == "" || $lead > $worst_lead } {
    set worst_lead $lead
  }
}
if { $worst_lead == "" } {
  fail "no SRAM in the database"
}

# Remove the OCV derates, so that insertion and skew are those of the tree itself
unset_timing_derate

# Collect the arrival of each clock's rising edge at every sink
# Sinks are the clock pins of flops, latches and SRAMs. Clock gates are part of the tree and are not sinks.
set arrivals {}
set sinks 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    fail "no arrival at [get_full_name $pin]"
  }
  dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  incr sinks
}
puts "clock_tree: $sinks sinks with one clock, $unclocked with none or several"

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
lappend summary [format "SRAM lead %.0f" $worst_lead]

set figures "[join $summary {, }] ps (insertion/skew limits $insertion_limit/$skew_limit, lead $lead_limit)"
if { [llength $misses] } {
  puts "FAIL clock_tree: [join $misses {, }]; $figures"
  exit 1
}
puts "PASS clock_tree: $figures"
