# Top clocks for the block's timing model

# Core clock, to the block and to the neighbor registers
create_clock -name clk -period 1176 [get_ports {clk neighbor_clk}]

# Register ring clock
create_clock -name ring_clk -period 5000 [get_ports {ring_clk neighbor_ring_clk}]

# Uncertainty of the specification
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The ring and the core are asynchronous
set_clock_groups -asynchronous -group clk -group ring_clk

# On-chip variation of the chip. The block's clock-to-output arcs carry no derate of their own,
# so the top derates them as it does every cell. Its setup and hold arcs already hold the block's
# derated clock paths, so checks are left alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The top has no clock tree, so every clock pin sees the ideal edge. Propagate the clocks all
# the same: with ideal clocks the layout tool shifts the block's clock edge by the model's own
# clock tree path, while the port budgets count from the neighbor registers' latencies, which
# the check sets from the netlist view.
set_propagated_clock [all_clocks]

# Drivers and loads of the specification, as the block was timed with them
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 5 [get_nets from_*]
