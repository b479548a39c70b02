rtl/pac_pkg.sv
rtl/pac_sram_128x64.sv
rtl/pac_sram_64x64.sv
rtl/pac_sram_32x46.sv
rtl/pac_clock_gate.sv
rtl/pac_sync.sv
rtl/pac_metal_bit.sv
rtl/pac_fp_decode.sv
rtl/pac_fp_encode.sv
rtl/pac_fp_add.sv
rtl/pac_fp_mul.sv
rtl/pac_fp_recip.sv
rtl/pac_vtx_port.sv
rtl/pac_slot_port.sv
rtl/pac_intake.sv
rtl/pac_vertex_cache.sv
rtl/pac_assembler.sv
rtl/pac_classifier.sv
rtl/pac_clip_queue.sv
rtl/pac_clip_fifo.sv
rtl/pac_clip_buffer.sv
rtl/pac_clip_distance.sv
rtl/pac_clip_lane.sv
rtl/pac_clipper.sv
rtl/pac_reorder.sv
rtl/pac_output.sv
rtl/pac_setup_port.sv
rtl/pac_attr_pipe.sv
rtl/pac_ring_node.sv
rtl/pac_regs.sv
rtl/pac.sv
