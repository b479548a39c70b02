{
  "top": "pac",
  "files": [
    "rtl/pac_pkg.sv",
    "rtl/pac_sram_128x64.sv",
    "rtl/pac_sram_64x64.sv",
    "rtl/pac_sram_32x46.sv",
    "rtl/pac_clock_gate.sv",
    "rtl/pac_sync.sv",
    "rtl/pac_metal_bit.sv",
    "rtl/pac_fp_decode.sv",
    "rtl/pac_fp_encode.sv",
    "rtl/pac_fp_add.sv",
    "rtl/pac_fp_mul.sv",
    "rtl/pac_fp_recip.sv",
    "rtl/pac_vtx_port.sv",
    "rtl/pac_slot_port.sv",
    "rtl/pac_intake.sv",
    "rtl/pac_vertex_cache.sv",
    "rtl/pac_assembler.sv",
    "rtl/pac_classifier.sv",
    "rtl/pac_clip_queue.sv",
    "rtl/pac_clip_fifo.sv",
    "rtl/pac_clip_buffer.sv",
    "rtl/pac_clip_distance.sv",
    "rtl/pac_clip_lane.sv",
    "rtl/pac_clipper.sv",
    "rtl/pac_reorder.sv",
    "rtl/pac_output.sv",
    "rtl/pac_setup_port.sv",
    "rtl/pac_attr_pipe.sv",
    "rtl/pac_ring_node.sv",
    "rtl/pac_regs.sv",
    "rtl/pac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pac_tb",
    "files": [
      "tb/pac_tb_pkg.sv",
      "tb/pac_tb_reset_window.sv",
      "tb/pac_tb_attr_check.sv",
      "tb/pac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=clipmix0 +seed=13",
      "+test=clipmix1 +seed=14",
      "+test=clipmix2 +seed=15"
    ],
    "defines": [
      "PAC_LANES=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pac_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pac_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PAC_LANES=3"
  ]
}
