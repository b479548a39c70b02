# Primitive assembly and clip unit, ECO A on layout G8: sign-off configuration
include = "signoff/pac.limits.toml"
design = "$eco/src/design.json"

# The frozen layout's build folder and the ECO's own (make signoff-eco sets both)
[vars]
base = "build/pac"
eco = "build/eco_a"

[files]
synth = "$eco/synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Metal-only change on the frozen layout
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "ECO A changes wires and vias on M1 to M5 alone: the base layers, pins, pin order, outline and clock tree of layout G8 stay as they are, and M6 and above, with the V5 cuts whose top enclosure lies on M6, stay as they are too, so that the attribute bus on M6, the clock trunks and the supply grid are those of G8"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pac_shift.sdc"]

# Register files, with the project's own models of the kit's pins. Their views have the kit's
# timing and no power of their own, so that each counts the specification's 2 mW alone.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]
lib = "$eco/power/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]
lib = "$eco/power/fakeregfile_64x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
lib = "$eco/power/fakeregfile_32x46.lib"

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

# Outline derived again for release 1.1: 219.078 x 136.890 um (1.6:1), core at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 29989.4
max = 29989.8

# The ECO's own targets: exactly its changed nets routed again, and no cell added or moved
[[goal]]
figure = "nets_rerouted"
min = 13
max = 13

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
