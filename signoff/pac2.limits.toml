# Paikauhale-PAC2, the two-lane derivative of the primitive assembly and clip unit: limits from the specification
# The outline was fixed at the derivative's RTL freeze: 262.278 x 163.890 um
kind = "block"
kit = "asap7"
# A ceiling: twice the derivative's estimate of about 100,000 cells
cells = 200000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "setup_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "attr_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

[[goal]]
figure = "bench_strip_triangles_per_cycle"
min = 1.0

[[goal]]
figure = "bench_list_triangles_per_cycle"
min = 0.333

[[goal]]
figure = "bench_clip_lane_cycles_per_vertex"
max = 5.0

[[goal]]
figure = "bench_accept_latency_cycles"
max = 8

# The outline fixed at RTL freeze, 262.278 x 163.890 um (53% utilization, 1.6:1): a ceiling
[[goal]]
figure = "die_area_um2"
max = 42985.0
