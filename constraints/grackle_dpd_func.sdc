# Grackle-DPD functional mode
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_tx -period 1017.25 [get_ports clk_tx]
create_clock -name clk_orx -period 1017.25 [get_ports clk_orx]
create_clock -name clk_ctl -period 2500 [get_ports clk_ctl]

set_clock_uncertainty -setup 30 [get_clocks {clk_tx clk_orx}]
set_clock_uncertainty -setup 75 [get_clocks clk_ctl]
set_clock_uncertainty -hold 10 [get_clocks {clk_tx clk_orx clk_ctl}]

# Mode
# Hold test mode low, so the clock muxes pass the functional clocks and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable low, so every scan flop takes its D input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# West: reference tap and coefficient port on clk_tx
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -max 460 [get_ports {ref_data[*] ref_valid}]
set_input_delay {*}$tx_outside -min 0 [get_ports {ref_data[*] ref_valid}]
set_output_delay {*}$tx_outside -max 410 [get_ports {coef_data[*] coef_addr[*] coef_strobe}]
set_output_delay {*}$tx_outside -min 0 [get_ports {coef_data[*] coef_addr[*] coef_strobe}]

# East: feedback on clk_orx
set orx_outside [at_mean_arrival clk_orx]
set_input_delay {*}$orx_outside -max 510 [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$orx_outside -min 0 [get_ports {fb_data[*] fb_valid}]

# North: packet link on clk_ctl
set ctl_outside [at_mean_arrival clk_ctl]
set_input_delay {*}$ctl_outside -max 1350 [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set_input_delay {*}$ctl_outside -min 0 [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set_output_delay {*}$ctl_outside -max 1350 [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid}]
set_output_delay {*}$ctl_outside -min 0 [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid}]

# South: scan
# The scan ports have no function in this mode, since the scan enable is held low, and the tester holds them
# still. scan_in gets a quarter period against clk_tx, so that its wires to the chain heads stay short and every
# port is constrained. scan_out keeps its shift-mode budget.
set_input_delay {*}$tx_outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$tx_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tx_outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {scan_out[*]}]
# The scan outputs are observed only in shift mode, where their budget is set
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Each reset pin is asynchronous. It is released in every domain through a reset synchronizer, and enters other
# domains only through one. In its own domain it asserts at once, through the asynchronous clear of its
# synchronizer and of the unit copies, and the units take those as synchronous resets, so any of their registers
# may resolve late at the first edge after it falls. Every one of them is cleared again at the next edge, and the
# registers that drive output ports take copies that assert on a clock edge. The pin is therefore bounded by one
# 983.04 MHz period instead of being timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_tx_n rst_orx_n rst_ctl_n}]
# No hold check from the reset pins, which are asynchronous and whose release the synchronizers resolve
set_false_path -hold -from [get_ports {rst_tx_n rst_orx_n rst_ctl_n}]

# Crossings
# The domains are asynchronous. Every path between them ends in a synchronizer (Gray pointers, the Gray drop
# counter) or at a register that takes a FIFO word only after its pointer has been synchronized. Each is bounded
# by one 983.04 MHz period, so the bits of a Gray code arrive within a period of each other.

# Feedback FIFO write pointer, words and drop counter, clk_orx to clk_tx
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_orx] -to [get_clocks clk_tx]
# No hold check on the feedback crossing, the synchronizers resolve it
set_false_path -hold -from [get_clocks clk_orx] -to [get_clocks clk_tx]

# Feedback FIFO read pointer, clk_tx to clk_orx
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_orx]
# No hold check on the read pointer crossing, the synchronizer resolves it
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_orx]

# Command FIFO write pointer and words, response FIFO read pointer, clk_ctl to clk_tx
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_tx]
# No hold check on the command crossing, the synchronizers resolve it
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_tx]

# Response FIFO write pointer and words, command FIFO read pointer, clk_tx to clk_ctl
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_ctl]
# No hold check on the response crossing, the synchronizers resolve it
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_ctl]
