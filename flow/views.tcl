# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set label [dict get {slow ss typ tt fast ff} $view_corner]
set views $::env(GRACKLE_VIEWS)
set results $::env(RESULTS_DIR)
file mkdir $views
puts "views: $view_corner corner into $views"

# Copy the final constraints without the port driving cells
# write_timing_model counts the driving cell of the clock port into every arc, which makes hold at the top
# look better than it is.
set channel [open $results/6_final.sdc]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $views/grackle_dpd_model.sdc
set channel [open $model_sdc w]
foreach line $lines {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $channel $line
  }
}
close $channel

# Load the routed block at this corner alone
# With several corners in one session the fast model takes the slow clock-to-output delays.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_sdc $model_sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model
# The model would count the clock source latency into its arcs, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name grackle_dpd_$label -cell_name grackle_dpd $views/grackle_dpd_$label.lib
puts "views: grackle_dpd_$label.lib"

if { $view_corner != "slow" } {
  exit
}

# Write the abstract without the M7 obstructions
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_abstract_lef $views/grackle_dpd.lef
puts "views: grackle_dpd.lef"

# Write the netlist without physical cells
write_verilog -remove_cells [find_physical_only_masters] $views/grackle_dpd.v
puts "views: grackle_dpd.v"

# Copy the layout, parasitics and constraints
# The kit has one set of extraction rules, so one SPEF serves every corner.
file copy -force $results/6_final.gds $views/grackle_dpd.gds
file copy -force $results/6_final.spef $views/grackle_dpd.spef
file copy -force $results/6_final.sdc $views/grackle_dpd.sdc
foreach sdc [glob $::env(FLOW_DIR)/../constraints/*.sdc] {
  file copy -force $sdc $views/[file tail $sdc]
}
puts "views: layout, parasitics and constraints copied"
