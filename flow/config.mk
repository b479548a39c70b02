# Layout flow settings

# Design
export DESIGN_NAME = pac
export DESIGN_NICKNAME = pac
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Functional constraints with scan_en left free, so that shift paths get hold repair too
export SDC_FILE = $(PROJECT_ROOT)/constraints/pac_func.sdc
export TIMING_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# Libraries: flops and clock buffers in LVT, logic also in RVT and SLVT, at the slow and fast corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: outline (DIE_AREA, CORE_AREA) from the synthesized area, then pins, macros, taps, grid
ifeq ($(wildcard $(OUTLINE_MK)),)
$(error OUTLINE_MK names no file of DIE_AREA and CORE_AREA: '$(OUTLINE_MK)')
endif
include $(OUTLINE_MK)
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_setup.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# Routing layers: signals on M2 to M7 above the cells' own M1, supply alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement, with clock wires estimated on M5 from here on, and the port registers fenced
# along their pins' edges. After global placement the spare cells are laid down and the chains
# stitched, spare flops included.
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/port_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/wire_rc.tcl

# Later stages
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/route.mk

