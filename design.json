{
  "top": "kangaroo_bre",
  "files": [
    "rtl/kb_sram_256x64.sv",
    "rtl/kb_sram_256x48.sv",
    "rtl/kb_sram_512x64.sv",
    "rtl/kb_clock_gate.sv",
    "rtl/kb_sync.sv",
    "rtl/kb_reset_sync.sv",
    "rtl/kb_edge_intake.sv",
    "rtl/kb_prefetch_fifo.sv",
    "rtl/kb_side_buffer.sv",
    "rtl/kb_insert_window.sv",
    "rtl/kb_edge_stepper.sv",
    "rtl/kb_level_table.sv",
    "rtl/kb_top_bits.sv",
    "rtl/kb_level_priority.sv",
    "rtl/kb_span_gen.sv",
    "rtl/kb_blend_pixel.sv",
    "rtl/kb_image_rects.sv",
    "rtl/kb_compositor.sv",
    "rtl/kb_image_fifo.sv",
    "rtl/kb_line_writer.sv",
    "rtl/kb_regs.sv",
    "rtl/kb_ring_node.sv",
    "rtl/kangaroo_bre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "kb_tb", "files": ["tb/kb_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=images,column", "+test=rules,sorting", "+test=records,bands,record_pass",
                         "+test=registers,counter_carry", "+test=core_reset,ring_reset", "+test=stalls +seed=1",
                         "+test=stalls,startup_stalls +seed=2", "+test=next_band,full_band", "+test=edge_range",
                         "+test=late_records,startup,fill_change", "+test=reset_sweep"]},
  "spec": "doc/spec.rst",
  "model": "model/kb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/kangaroo_bre_func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Scanline-based rendering of 2D vector graphics",
      "Energy-Efficient Histogram Equalization on FPGA"
    ]
  }
}
