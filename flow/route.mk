# Grackle-DPD routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl

# The post hook repairs antennas with a ratio margin, which the stock step does not give
export MAX_REPAIR_ANTENNAS_ITER_GRT =
