# Grackle-DPD synthesis settings

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1017
export ADDER_MAP_FILE =
# State machines keep their RTL encoding, so that every register pairs with the RTL
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export SYNTH_MEMORY_MAX_BITS = 16384
