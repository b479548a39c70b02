# Clock tree settings

# Clock tree in LVT buffers, its wires estimated on M5. The port budgets follow the built tree,
# so the constraints are read again before repair. The two largest buffers and sink clusters of
# up to 35 registers keep the tree to eight levels. With the three smaller buffers alone, the
# 264 spare flops of release 1.3 gave a nine-level tree 48 ps later than the root trim's aim in
# cts_repair.tcl, which can only add delay.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 35 $(CTS_TOOL_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
