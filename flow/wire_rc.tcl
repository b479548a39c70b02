# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, which carries the tree, in place of the platform's far higher
# mean resistance
set_wire_rc -clock -layer M5
