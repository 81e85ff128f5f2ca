# Final timing at each corner

# Annotate the extracted parasitics at each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold a few picoseconds off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst paths and the tree of each clock at each corner
set report $::env(REPORTS_DIR)/6_grackle_timing.rpt
puts "final timing: $report"
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
