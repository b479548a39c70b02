# Scan shift mode constraints

# Tester clock on both clock ports. The two clocks have one period and phase and no groups,
# so paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan enable, timed to every scan flop and clock gate test enable in both domains. No case
# analysis holds it, since a gate whose test enable is held at 1 passes no edge in timing and
# would leave its registers untimed.
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Core links and attribute bus
set core_inputs [get_ports {vtx_valid vtx_data[*] slot_valid slot_data[*] setup_ready attr_in_data[*]}]
set core_outputs [get_ports {vtx_ready slot_ready setup_valid setup_data[*] attr_out_data[*]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets are asynchronous and enter only two-flop synchronizers. Bound them as in
# functional mode and skip hold.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
