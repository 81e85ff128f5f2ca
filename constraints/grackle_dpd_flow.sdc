# Grackle-DPD constraints for the implementation flow
# The flow times the functional mode with the scan enable free. Scan paths are then timed and repaired for hold
# with the functional clocks, which reach every flop through the same trees as scan_clk does in shift mode.

source constraints/grackle_dpd_func.sdc

# Release the scan enable that the functional mode holds low
unset_case_analysis [get_ports scan_en]

# Scan enable
# Time scan_en as a clk_tx input, so that the scan enable pins are no unconstrained endpoints in the flow. Paths
# into the other domains then fall under the clock crossing bounds.
set scan_outside [at_mean_arrival clk_tx]
set_input_delay {*}$scan_outside -max 0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# The scan enable is held in both modes and never switches during a shift, so it needs no hold repair at the
# thousands of scan flops it reaches
set_false_path -hold -from [get_ports scan_en]

# The scan inputs have no function in this mode. The clock tree step gives them repeater chains, so the flow
# leaves their setup to sign-off and repairs only their hold.
set_false_path -setup -from [get_ports {scan_in[*]}]
