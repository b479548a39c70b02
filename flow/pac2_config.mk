# Layout flow settings of pac2

# Settings of pac, then those that pac2 changes
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = pac2
export DESIGN_NICKNAME = pac2

# Floorplan: the polygon buffer's two banks in two tiers at the north-east
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pac2_macros.tcl

# Power grid of its own, with pac's core grid and supply pins and a stronger macro grid over the
# polygon buffer's files
export PDN_TCL = $(PROJECT_ROOT)/flow/pac2_pdn.tcl

# Placement: the vertex port's arrival bank fenced at its pins with the other port registers.
# Each spare input that repair would give a tie cell of its own gets one, and the spare
# clusters stay fixed where they are built.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/pac2_port_regions.tcl
export SPARE_TIES = by_input
export SPARE_PLACEMENT = firm

# Routability: cells swell where the placement's routes exceed 75% of the capacity. Routes at
# placement carry neither the clock tree nor the repairs after it, and at the default aim of the
# full capacity the clipper's core overflowed 117 edges in the final global route of layout P3.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75

# Clock tree: taps of eight regions and the largest clock gates set apart before the tree, then
# the builder below them with pac's buffers and clusters at a slew of 50 ps at the registers (its
# options in the tools' make include), BUFx12f over each sink cluster, a non-default rule on every
# level above the registers and no latency asked of any register. After the tree the project's
# trunk replaces the builder's top, the input-port registers get spines from the trunk, and the
# trim aims at pac2's own offset.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pac2_cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 35 -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
    -apply_ndr full $(CTS_TOOL_OPTIONS)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/pac2_cts_repair.tcl
