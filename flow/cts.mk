# Grackle-DPD clock tree settings

export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# SLVT buffers keep each tree under the insertion delay limit
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# A buffer every 60 um carries the clock from the muxes at the edge to the clock gates in the middle
export CTS_BUF_DISTANCE = 60

# Timing repair waits for the SRAM clock pins and the propagated port budgets, so it runs in the post hook
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# Setup repair here and after global routing takes the worst fifth of the failing endpoints, which already
# takes 15 to 19 minutes at the clock tree on this block
export TNS_END_PERCENT = 20

# The stock metrics reports time every path again after each stage
export SKIP_REPORT_METRICS = 1
