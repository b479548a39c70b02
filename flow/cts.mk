# Clock tree settings

# Clock tree in LVT buffers, its wires estimated on M5. The port budgets follow the built tree,
# so the constraints are read again before repair.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L $(CTS_TOOL_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
