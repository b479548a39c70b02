# Layout flow settings of pac2

# Settings of pac, then those that pac2 changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = pac2
export DESIGN_NICKNAME = pac2

# Floorplan: the polygon buffer's two banks in two tiers at the north-east
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pac2_macros.tcl

# Placement: the vertex port's arrival bank fenced at its pins with the other port registers.
# Each spare input that repair would give a tie cell of its own gets one, and the spare
# clusters stay fixed where they are built.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/pac2_port_regions.tcl
export SPARE_TIES = by_input
export SPARE_PLACEMENT = firm
