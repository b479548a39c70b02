# Clock tree settings

# Clock tree in LVT buffers, its wires estimated on M5. The port budgets follow the built tree,
# so the constraints are read again before repair. The root trim in cts_repair.tcl can only add
# delay or resize the root, so the tree must come out near its aim of 287 ps. The two largest
# buffers, sink clusters of up to 35 registers and clusters up to 100 um across gave 292 to 295 ps
# (runs G10a and G10c). The three smaller buffers alone put the tree 48 ps past the aim with the
# 264 spare flops, and the default cluster diameter 26 ps past it (run G9).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 35 -sink_clustering_max_diameter 100 $(CTS_TOOL_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
