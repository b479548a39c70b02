# ECO A

# Metal revision 1: bit 0 moves from its low tie cell to the high one beside it
set revision_bits {u_regs.gen_metal_revision\[0\].u_bit}

# Bit 0 of clip lane 0's result entry, rebuilt on a spare flop of clk with the same function. It
# loads pipe_tag[6][3] when the last vertex of a read leaves the lane's pipeline (pipe_valid[6]
# and pipe_last[6]) and holds otherwise. The register sits behind the lane's clock gate, whose
# enable is on whenever pipe_valid[6] is, so the spare flop on the free-running tree needs no gate.
set register {u_clipper.gen_lane\[0\].u_lane.result_entry\[0\]$_DFFE_PP_}

# Inputs, each by the pin that drives it. Every flop has QN alone, so an input is the complement
# of its register, and state is the spare flop's own QN.
set inputs {
    valid_n {u_clipper.gen_lane\[0\].u_lane.pipe_valid\[6\]$_DFF_P_ QN}
    last_n {u_clipper.gen_lane\[0\].u_lane.pipe_last\[6\]$_DFF_P_ QN}
    tag_n {u_clipper.gen_lane\[0\].u_lane.pipe_tag\[6\]\[3\]$_DFF_P_ QN}
}

# Next-state logic on spare gates: output, kind and input pins. The valid and tag nets are tapped
# through buffers, so that they carry one short branch each.
set gates {
    valid_tap buf {A valid_n}
    tag_tap buf {A tag_n}
    load nor2 {A valid_tap B last_n}
    hold inv {A load}
    next aoi22 {A1 load A2 tag_tap B1 hold B2 state}
}
set next_state next
