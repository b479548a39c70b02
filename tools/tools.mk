# Tools of the flow

# Synthesis
SYNTHESIS_TOOL ?= gatesyn
SYNTHESIS_SCRIPT ?= $(PROJECT_ROOT)/tools/synth.tcl

# Place and route, which takes OpenROAD's commands and the flow's scripts
LAYOUT_TOOL ?= /usr/local/bin/laypnr

# Simulation and equivalence
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck
