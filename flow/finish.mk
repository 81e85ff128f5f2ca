# Grackle-DPD finishing and hand-off settings

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# Typical corner, read only for its timing view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
