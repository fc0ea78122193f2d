{
  "top": "genipap_aqm",
  "files": [
    "rtl/aqm_synchronizer.sv",
    "rtl/aqm_clock_gate.sv",
    "rtl/aqm_sram_256x64.sv",
    "rtl/aqm_sram_2048x39.sv",
    "rtl/aqm_clock_divider.sv",
    "rtl/aqm_pixel_input.sv",
    "rtl/aqm_line_buffer.sv",
    "rtl/aqm_neighbors.sv",
    "rtl/aqm_plane_predictor.sv",
    "rtl/aqm_hadamard_row.sv",
    "rtl/aqm_column_accumulator.sv",
    "rtl/aqm_satd_sum.sv",
    "rtl/aqm_source_modes.sv",
    "rtl/aqm_intra.sv",
    "rtl/aqm_edge_motion.sv",
    "rtl/aqm_block.sv",
    "rtl/aqm_map.sv",
    "rtl/aqm_offset_clip.sv",
    "rtl/aqm_normalize.sv",
    "rtl/aqm_axil_slave.sv",
    "rtl/aqm_registers.sv",
    "rtl/genipap_aqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genipap_aqm_tb",
    "files": [
      "tb/aqm_tb_axil_master.sv",
      "tb/aqm_tb_clock_check.sv",
      "tb/aqm_tb_ready_source.sv",
      "tb/aqm_tb_reset_model.sv",
      "tb/aqm_tb_stream_check.sv",
      "tb/genipap_aqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 130,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=backpressure +seed=3 +period_ns=0.833",
      "+test=core_reset +seed=5 +period_ns=0.833",
      "+test=axil_reset +seed=7 +period_ns=0.833",
      "+test=both_resets +seed=11 +period_ns=0.833",
      "+test=errors +period_ns=0.833",
      "+test=narrow +period_ns=0.833",
      "+test=settings +seed=13 +period_ns=0.833",
      "+test=large +period_ns=0.833",
      "+test=corner +period_ns=0.833",
      "+test=extremes +period_ns=0.833",
      "+test=registers +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aqm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/genipap_aqm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
