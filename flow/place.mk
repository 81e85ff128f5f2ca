# Grackle-DPD placement settings

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.60
# Timing-driven placement re-estimates every net after each repair, and the unbuffered reset and scan enable
# nets, with thousands of pins each, made one pass take over 20 minutes. Placement is wire-length driven, the
# scan stitch buffers the scan enable and the resize step that follows buffers the rest once.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
