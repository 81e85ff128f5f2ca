# Grackle-DPD sign-off configuration

include = "signoff/grackle_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/grackle_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/grackle_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/grackle_dpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grackle_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grackle_dpd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The scan ports have no function in the functional mode and are held still by the tester. scan_in gets a
# quarter period against clk_tx, scan_out its shift-mode budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops at the floorplan and are chained after placement. scan_out is tied low in the RTL and scan_in is unread there."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock domain to another"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_orx_n", "rst_ctl_n"]
modes = ["func"]
reason = "Each reset pin is released in every domain that it clears through a reset synchronizer. Its assertion clears its own domain at once, and every register that drives an output port takes a copy that asserts on a clock edge."

[[crossing]]
scheme = "other"
from = ["rst_tx_n", "rst_orx_n", "rst_ctl_n"]
modes = ["shift"]
reason = "In test mode every synchronized reset follows its pin, and scan_clk clocks every domain"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray", "*.read_gray", "u_fb_capture.drop_gray"]
reason = "Gray-coded FIFO pointers and the Gray-coded dropped-sample counter"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_link.u_command_fifo.read_pointer[3]"]
reason = "The top bit of a Gray pointer equals the top bit of its binary pointer, so synthesis keeps one register for both. Here it keeps the binary name; in the other two FIFO pointers it keeps the Gray name, which the entry above takes"

# Placed before the qualified entry so that it takes this crossing first
[[crossing]]
scheme = "other"
from = ["u_fb_capture.u_fifo.store*"]
to = ["scan_out*"]
modes = ["func"]
reason = "A scan chain ends on a feedback FIFO word. scan_out is observed only in shift mode, where scan_clk clocks every register; in the functional mode it has a false path and carries no data"

[[crossing]]
scheme = "qualified"
from = ["*.store*"]
reason = "FIFO words are read only after the write pointer that covers them has been synchronized"
