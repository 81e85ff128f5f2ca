# Buffering before timing-driven placement

# Buffer the high-fanout nets on the placement without ports, so that the placer's timing passes find them
# already buffered. scan_en stays whole until the scan stitch buffers it along the chains.
set_dont_touch [get_nets scan_en]
repair_design

# Keep the engine together for global placement
source $::env(FLOW_DIR)/place_region.tcl
engine_region_create
