# Grackle-DPD placement settings

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.60
# Global placement is timing driven. The high-fanout nets are buffered first on the placement without ports,
# since unbuffered reset and scan-enable nets made each timing pass take over 20 minutes. The stock switch
# GPL_TIMING_DRIVEN would remove those buffers again, so the placer gets the flag directly.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_prepare.tcl
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# Repair margins
# Routing cost setup about 30 ps against placement in runs r07 and r08, and routed slews came out up to 14%
# over the limit, so every repair from placement on aims at that much more.
export GRACKLE_SETUP_MARGIN = 30
export SETUP_SLACK_MARGIN = $(GRACKLE_SETUP_MARGIN)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
