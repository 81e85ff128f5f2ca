# Hand-off views of one corner or mode

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set view_mode [expr { [info exists ::env(GRACKLE_VIEW_MODE)] ? $::env(GRACKLE_VIEW_MODE) : "" }]
set views $::env(GRACKLE_VIEWS)
set results $::env(RESULTS_DIR)
set constraints [file normalize $::env(FLOW_DIR)/../constraints]
file mkdir $views

# Load the routed block at this corner alone
# With several corners in one session the fast model takes the slow clock-to-output delays.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1

# Write one mode's constraints with the port budgets resolved on this layout
# The committed SDC places each budget at the mean clock arrival of the port registers. Written out, that becomes
# a reference pin, so the view reads without the project's helper.
if { $view_mode != "" } {
  puts "views: $view_mode constraints into $views"
  source $constraints/grackle_dpd_$view_mode.sdc
  write_sdc -no_timestamp $views/grackle_dpd_$view_mode.sdc
  puts "views: grackle_dpd_$view_mode.sdc"
  exit
}
set label [dict get {slow ss typ tt fast ff} $view_corner]
puts "views: $view_corner corner into $views"

# Read the functional constraints without the port driving cells and loads
# write_timing_model counts the driving cell of the clock port into every arc, which makes hold at the top
# look better than it is. A load set after the parasitics are read stays in every entry of the output tables,
# which then start 10 fF high.
set channel [open $constraints/grackle_dpd_func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set model_source $::env(OBJECTS_DIR)/grackle_dpd_model_$label.sdc
set channel [open $model_source w]
foreach line $lines {
  set command [lindex [split [string trim $line]] 0]
  if { $command ni {set_driving_cell set_load} } {
    puts $channel $line
  }
}
close $channel
source $model_source
set_propagated_clock [all_clocks]

# Write the timing model
# The model would count the clock source latency into its arcs, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name grackle_dpd_$label -cell_name grackle_dpd $views/grackle_dpd_$label.lib
puts "views: grackle_dpd_$label.lib"

if { $view_corner != "slow" } {
  exit
}
write_sdc -no_timestamp $views/grackle_dpd_model.sdc
puts "views: grackle_dpd_model.sdc"

# Remove the M7 reservation from the abstract
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

# Cover the clock wires by obstructions of their own
# The abstract writer draws the wires of nets with a non-default rule (the clock trees' double spacing) a few
# nanometres narrower and up to 40 nm shorter than their metal, so each such wire is added as an obstruction.
# The database is not saved.
set block [ord::get_db_block]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set covered 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" || [$net getWire] == "NULL" } {
    continue
  }
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        continue
      }
      odb::dbObstruction_create $block [$piece cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr covered
    }
  }
}
puts "views: $covered clock wires covered"

# Write the abstract, and a second one without merged shapes
write_abstract_lef $views/grackle_dpd.lef
set exact $::env(OBJECTS_DIR)/grackle_dpd_exact.lef
write_abstract_lef -bloat_factor 0 $exact

# Take the M7 obstructions from the exact abstract
# The abstract writer merges shapes that lie close together, which closes reserved M7 tracks between two of the
# block's own wires. The exact abstract is too large to hand off (3.9 million M1 shapes), but its M7 is small.
set channel [open $exact]
set m7_lines {}
set layer ""
set in_obstructions 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
  } elseif { $in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    continue
  }
  if { $in_obstructions && $layer == "M7" } {
    lappend m7_lines $line
  }
}
close $channel
file delete $exact

set channel [open $views/grackle_dpd.lef]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set kept {}
set layer ""
set in_obstructions 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
  } elseif { $in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    lappend kept $line
    if { $layer == "M7" } {
      lappend kept {*}$m7_lines
    }
    continue
  }
  if { !$in_obstructions || $layer != "M7" } {
    lappend kept $line
  }
}
set channel [open $views/grackle_dpd.lef w]
puts $channel [join $kept "\n"]
close $channel
puts "views: grackle_dpd.lef, [llength $m7_lines] M7 obstructions"

# Write the netlist without physical cells
write_verilog -remove_cells [find_physical_only_masters] $views/grackle_dpd.v
puts "views: grackle_dpd.v"

# Copy the layout and parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
file copy -force $results/6_final.gds $views/grackle_dpd.gds
file copy -force $results/6_final.spef $views/grackle_dpd.spef
puts "views: layout and parasitics copied"
