# Shift-mode hold repair

# The flow times the functional mode only. In shift mode scan_clk reaches all three trees through the clock
# muxes, and the scan, reset and output ports count against scan_clk, so their hold is repaired here, at both
# corners, in a session of its own with the shift constraints alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# Read the shift constraints with the tree built and the registers behind the clock gates clocked
source $::env(FLOW_DIR)/shift_gates.tcl
open_clock_gates [ord::get_db_block] "shift hold"
set ::clock_tree_built 1
source $::env(GRACKLE_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min

# Repair hold, then legalize the new buffers
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
