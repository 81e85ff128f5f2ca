# Tree trial of run r13: the clock-tree builder alone, then buffers on long tree wires
#
# Run through the ORFS Makefile as RUN_SCRIPT on a copy of a placed database (3_place.odb), with TRIAL_CTS_ARGS
# holding the builder's arguments and TRIAL_WIRE_LIMIT the wire delay in ps above which a tree buffer's far loads
# get a buffer of their own. It prints the register arrivals at SS without derates, after the builder and after
# the wire buffers, and writes nothing back. It is not part of the flow: see runs/r13_icarus_rewrite.rst.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/clock_prepare.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
puts "trial args: $::env(TRIAL_CTS_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_timing_derate

proc measure { label } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } { continue }
    dict lappend arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
  }
  foreach clock {clk_tx clk_orx clk_ctl} {
    set s [lsort -real [dict get $arrivals $clock]]
    set n [llength $s]
    puts [format "trial %s %s: %d sinks  earliest %.1f  p50 %.1f  p99 %.1f  latest %.1f  skew %.1f" $label $clock $n [lindex $s 0] [lindex $s [expr {$n/2}]] [lindex $s [expr {int($n*0.99)}]] [lindex $s end] [expr {[lindex $s end]-[lindex $s 0]}]]
  }
}
measure builder

# Buffer long tree wires: a tree buffer's net whose wire delay to some load exceeds the limit gets a buffer for
# its far loads, placed at their centroid
set limit [expr { [info exists ::env(TRIAL_WIRE_LIMIT)] ? $::env(TRIAL_WIRE_LIMIT) : 25.0 }]
set block [ord::get_db_block]
set inserted 0
for { set round 0 } { $round < 4 } { incr round } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf* $name] && ![string match wirebuf* $name] } { continue }
    set out [$inst findITerm Y]
    if { $out == "NULL" } { continue }
    set net [$out getNet]
    if { $net == "NULL" } { continue }
    set driver_pin [get_pins $name/Y]
    set t0 [get_property $driver_pin arrival_max_rise]
    if { $t0 == "" } { continue }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set t [get_property $pin arrival_max_rise]
      if { $t == "" } { continue }
      set d [expr { $t - $t0 }]
      lappend loads [list $iterm $pin $d]
      if { $d > $worst } { set worst $d }
    }
    if { $worst <= $limit || [llength $loads] < 2 } { continue }
    # Far loads: those whose wire delay exceeds half the worst
    set far {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm pin d
      if { $d > $worst / 2.0 } {
        lappend far $pin
        lassign [$iterm getAvgXY] ok x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
    }
    if { [llength $far] == 0 || [llength $far] == [llength $loads] } { continue }
    set n [llength $far]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr { double($sx) / $n / $dbu }]
    set y [expr { double($sy) / $n / $dbu }]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $far -location [list $x $y] -buffer_name wirebuf_$inserted -net_name wirenet_$inserted
    puts [format "trial: %s wire %.1f ps, %d of %d loads behind wirebuf_%d at (%.1f, %.1f)" $name $worst $n [llength $loads] $inserted $x $y]
    incr inserted
    incr changed
  }
  estimate_parasitics -placement
  if { $changed == 0 } { break }
}
detailed_placement
estimate_parasitics -placement
measure repaired
puts "trial: $inserted wire buffers"
