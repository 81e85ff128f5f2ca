# Placement report

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/grackle_place.rpt
set channel [open $report w]

# Count cells
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set scan 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  if { [string match SDF* [$master getName]] } {
    incr scan
  }
}
puts $channel [format "cells %d, cell area %.0f um2, scan flops %d, SLVT %.1f%%" \
  $cells $area $scan [expr { 100.0 * $slvt / $cells }]]

# Report slack by clock and corner
proc slack_of { clock scene delay } {
  set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [get_property $path slack] }]
  }
  set worst [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 1]
  set wns [expr { [llength $worst] ? [get_property [lindex $worst 0] slack] : "none" }]
  return [list $wns $total [llength $paths]]
}
foreach scene {slow fast} {
  foreach clock {clk_tx clk_orx clk_ctl} {
    foreach delay {max min} {
      lassign [slack_of $clock $scene $delay] wns tns count
      puts $channel [format "%-5s %-8s %-5s WNS %8s ps  TNS %10.1f ps  %6d failing endpoints" \
        $scene $clock [expr { $delay == "max" ? "setup" : "hold" }] $wns $tns $count]
    }
  }
}
close $channel

report_checks -path_delay max -group_path_count 5 -format end -scenes slow >> $report
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end -scenes fast >> $report
puts "placement report: $report"
