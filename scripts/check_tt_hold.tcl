# Hold check at TT in one mode

set mode [expr { [info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func" }]
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
  "build/flow/results/asap7/grackle_dpd/base/6_final.odb" }]
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]
set spef_out [expr { [info exists ::env(CHECK_SPEF_OUT)] ? $::env(CHECK_SPEF_OUT) : "" }]
set sdc constraints/grackle_dpd_$mode.sdc
set platform [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] \
  platforms asap7]

proc fail { text } {
  puts "FAIL tt_hold $::mode: $text"
  exit 1
}

foreach file [list $database $sdc scripts/corner_libraries.tcl flow/shift_gates.tcl] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}

# Load the routed design at TT
puts "tt_hold $mode: reading $database"
read_db $database
source scripts/corner_libraries.tcl
puts "tt_hold $mode: TT Liberty of [join [read_corner_libraries TT] {, }]"

# Read the parasitics, or extract them with the kit's rules
if { $spef == "" } {
  set rules $platform/rcx_patterns.rules
  if { ![file exists $rules] } {
    fail "extraction rules $rules not found"
  }
  if { $spef_out == "" } {
    fail "no SPEF given and no place to write one"
  }
  puts "tt_hold $mode: extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_out
  set spef $spef_out
}
if { ![file exists $spef] } {
  fail "SPEF $spef not found"
}
puts "tt_hold $mode: reading $spef"
read_spef $spef

# Read the mode's constraints on the built tree
# In shift mode scan_en holds the clock gates' SE pins at 1, which would leave every register behind a gate
# unclocked, so SE is held at 0 there instead, as in the flow's shift-mode hold repair.
if { $mode == "shift" } {
  source flow/shift_gates.tcl
  open_clock_gates [ord::get_db_block] "tt_hold $mode"
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Require a clock and both of its edges at every register
# A pin can list a clock and still see no rising edge of it, as behind a clock gate whose SE is a constant 1, and a
# pin on no net shows arrivals of zero, so both the clock and the arrivals of both edges are required.
set clocked 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set edges [expr { [llength [get_property $pin clocks]] > 0 ? 0 : -4 }]
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if { [string is double -strict $arrival] && ![string match -nocase *inf* $arrival] } {
      incr edges
    }
  }
  if { $edges == 4 } {
    incr clocked
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if { $clocked == 0 } {
  fail "no register clock pin found"
}
if { [llength $unclocked] } {
  fail "[llength $unclocked] register clock pins without both clock edges, first [lindex $unclocked 0]"
}
puts "tt_hold $mode: both clock edges at each of $clocked register clock pins"

# Require parasitics on every net that has loads
# The tree's dummy loads drive no net and are the only drivers that may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
  puts $annotation
  fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      fail "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      lappend unannotated $name
    }
  }
}
if { [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0 } {
  fail "$partial drivers with partial parasitics"
}
if { [llength $unannotated] } {
  fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
puts "tt_hold $mode: parasitics on every loaded net, $count unannotated drivers without loads"

# Report the worst hold paths
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1

set slack [expr { [sta::worst_slack_cmd min] * 1e12 }]
set total [expr { [sta::total_negative_slack_cmd min] * 1e12 }]
set violations [sta::endpoint_violation_count min]
set figures [format "worst hold slack %+.1f ps, total %.1f ps, %d violating endpoints" $slack $total $violations]
if { $slack < 0.0 || $violations > 0 } {
  puts "FAIL tt_hold $mode: $figures"
  exit 1
}
puts "PASS tt_hold $mode: $figures"
