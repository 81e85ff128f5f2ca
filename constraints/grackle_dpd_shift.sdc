# Grackle-DPD scan shift mode
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# Clock
# In shift mode scan_clk reaches all three trees through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Hold test mode high, so the clock muxes pass scan_clk and every synchronized reset follows its pin
set_case_analysis 1 [get_ports test_mode]
# Hold the scan enable high, so every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Ports against the tester's scan clock
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 2500 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Synchronizers
# scan_clk drives all three trees in this mode, so a crossing becomes a path of one clock between two trees whose
# insertion delays differ by up to 200 ps. With scan_en high every scan flop takes SI, and a synchronizer's first
# stage captures nothing at D, so the hold check at that D is false here. Its SI path keeps its check.
set_false_path -hold -to [get_pins {*.first_stage*/D}]

# FIFO words
# The FIFO stores and the registers that read their words lie on different trees in this mode. With scan_en high
# those registers load SI, so nothing is captured at their D pins, and only the D hold check is dropped.
set_false_path -hold -from [get_cells {*_fifo.store* u_fb_capture.u_fifo.store*}] -to [get_pins {*$_*/D}]
