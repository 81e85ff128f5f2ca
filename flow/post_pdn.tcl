# After the power grid

source $::env(FLOW_DIR)/via_stacks.tcl
source $::env(FLOW_DIR)/check_floorplan.tcl
