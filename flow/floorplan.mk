# Grackle-DPD floorplan settings

# Remove ABC's buffers instead of repairing timing on wire loads. outline.tcl removes them first, turns every
# flop into a scan flop and derives the outline from the area that is left.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export CORE_UTILIZATION_TARGET = 53
export OUTLINE_ASPECT = 1.25
export CORE_MARGIN = 2.16
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
