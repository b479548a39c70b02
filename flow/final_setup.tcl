# Final report set-up

# Give the power-only layers the extraction rules' resistance, which the platform leaves at
# zero, so that the grid analysis of the final report can run
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
