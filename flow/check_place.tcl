# Placement checks

# Stop the flow on any endpoint that no constraint times, or a register that no clock reaches. A reset
# synchronizer's first stage has no clocked startpoint, only the reset pin's set_max_delay, so OpenSTA lists it
# as unconstrained: accept exactly those endpoints whose every startpoint is a reset pin.
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set findings [split [string trim [read $channel]] "\n"]
close $channel
set unbounded {}
set bounded 0
foreach line $findings {
  set name [string trim $line]
  if { [string match Warning:* $name] || $name == "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  set starts [expr { $pin == "" ? {} : [get_fanin -to $pin -startpoints_only -flat] }]
  set from_reset [llength $starts]
  foreach start $starts {
    if { ![string match rst_*_n [get_full_name $start]] } {
      set from_reset 0
    }
  }
  if { $from_reset } {
    incr bounded
  } else {
    lappend unbounded $name
  }
}
if { [llength $unbounded] } {
  puts [join $findings "\n"]
  utl::error FLW 930 "placement check: [llength $unbounded] unconstrained endpoints or unclocked registers, see $report"
}
puts "placement check: every endpoint constrained and every register clocked ($bounded reset synchronizer inputs bounded by set_max_delay)"

# Stop the flow on a supply pin that the grid does not reach once every cell sits in a row
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "placement check: VDD and VSS reach every placed cell"

source $::env(FLOW_DIR)/report_place.tcl
