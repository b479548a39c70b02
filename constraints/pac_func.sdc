# Functional mode constraints

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold scan_en low. The layout flow sets SCAN_ENABLE_FREE and leaves it free instead, so that
# the shift paths, timed there at the core clock, get hold repair as well. There scan_en is
# bounded to one core period, so that its buffer tree is timed, and its hold is not checked.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Vertex link
set_input_delay {*}$core_clock -max 640 [get_ports {vtx_valid vtx_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {vtx_valid vtx_data[*]}]
set_output_delay {*}$core_clock -max 640 [get_ports vtx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports vtx_ready]

# Slot stream
set_input_delay {*}$core_clock -max 530 [get_ports {slot_valid slot_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {slot_valid slot_data[*]}]
set_output_delay {*}$core_clock -max 530 [get_ports slot_ready]
set_output_delay {*}$core_clock -min 0 [get_ports slot_ready]

# Setup link
set_input_delay {*}$core_clock -max 470 [get_ports setup_ready]
set_input_delay {*}$core_clock -min 0 [get_ports setup_ready]
set_output_delay {*}$core_clock -max 470 [get_ports {setup_valid setup_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {setup_valid setup_data[*]}]

# Attribute pass-through
set_input_delay {*}$core_clock -max 590 [get_ports {attr_in_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {attr_in_data[*]}]
set_output_delay {*}$core_clock -max 590 [get_ports {attr_out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {attr_out_data[*]}]

# Register ring
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets are asynchronous and enter only two-flop synchronizers. Bound them to one core
# period so that a reset reaches both domains' synchronizers within a cycle, and skip hold.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring and the core are asynchronous. Only synchronizer first stages and registers that a
# synchronized handshake qualifies cross, so bound every crossing to one core period instead of
# cutting it, and skip hold.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports carry no functional data while scan_en is low. Keep their paths bounded to one core
# period so that the chain heads and tails stay short, and skip hold, which shift mode checks.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Each scan output is gated by scan_en, so with scan_en held low it is constant and has no path.
# Bound it only where the layout flow leaves scan_en free, to keep the chain tails short there.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_max_delay 1176 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
