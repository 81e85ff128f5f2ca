# Grackle-DPD clock tree settings

export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# Tree builder arguments
# SLVT buffers up to BUFx16f and a buffer every 80 um keep each tree under the insertion delay limit. Without
# dummy loads the builder balances the ungated registers against the gated trees with fewer levels, which took
# about 30 ps of insertion and 10 ps of skew off clk_tx. Leaf clusters of at most 30 um across (the builder's
# default is 50) shorten the slowest leaf wires: in the tree trials on the placement of run r12, with the clock
# gates at their roots, clk_tx went from 343.8/77.5 to 327.0/49.3 ps of insertion and skew (registers, SS). A
# buffer every 60 or 120 um, or BUFx24 in the list, did worse in the same trials.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 80 \
	-sink_clustering_max_diameter 30 -sink_clustering_size 20 \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -dont_use_dummy_load

# Timing repair waits for the SRAM clock pins and the propagated port budgets, so it runs in the post hook
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# Setup repair here and after global routing takes the worst fifth of the failing endpoints, which already
# takes 15 to 19 minutes at the clock tree on this block
export TNS_END_PERCENT = 20

# The stock metrics reports time every path again after each stage
export SKIP_REPORT_METRICS = 1

# Shift-mode hold repair after the tree, in a session of its own
export GRACKLE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/grackle_dpd_shift.sdc
