# Grackle-DPD sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# Crossings and asynchronous inputs, bounded by one 983.04 MHz period
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_tx", "clk_orx"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_ctl"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# West, facing the transmit chain
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
against = "mean"

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
output_ns = [0.0, 0.410]
against = "mean"

# East, observation receiver
[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
against = "mean"

# North, control fabric across the die
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 1.350]
output_ns = [0.0, 1.350]
against = "mean"

# Every port in scan shift, against the tester's scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

# Longest CG iteration of the workload run against 1,600/lanes + 100 cycles
[[goal]]
figure = "cg_iteration_over_bound_cycles"
value = "bench_cg_iteration_cycles - (1600.0 / bench_lanes + 100.0)"
max = 0.0

[[goal]]
figure = "bench_lanes"
min = 4.0
max = 12.0

# Outline fixed at RTL freeze: 266.652 x 213.300 um, 1.25:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 56876.0
max = 56878.0
