# Two-lane derivative of the primitive assembly and clip unit: sign-off configuration
include = "signoff/pac2.limits.toml"
design = "designs/pac2.json"

# The build folder of the layout
[vars]
build = "build/pac2"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pac_shift.sdc"]

# Register files, with the project's own models of the kit's pins. Their views (make power-views
# with PAC2=1) have the kit's timing and no power of their own, so that each counts the
# specification's 2 mW alone.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]
lib = "$build/power/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]
lib = "$build/power/fakeregfile_64x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
lib = "$build/power/fakeregfile_32x46.lib"

# Ports outside the interfaces in mode func: clocks, resets and scan
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous and enters a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in mode shift scan_en is timed rather than held, so each asynchronous reset also reaches its two-flop synchronizer's first stage through the scan flop's data input"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.commit_ack", "u_regs.snapshot_request", "u_regs.snapshot_ack"]
reason = "four-phase request and acknowledge of the commit and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_control", "u_regs.hold_guard_x", "u_regs.hold_guard_y", "u_regs.hold_count"]
reason = "holding registers, stable while the other side's synchronized request or acknowledge enables the load"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"
