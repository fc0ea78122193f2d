{
  "top": "genipap_aqm",
  "files": [
    "build/patched/rtl/aqm_synchronizer.sv",
    "build/patched/rtl/aqm_clock_gate.sv",
    "build/patched/rtl/aqm_sram_256x64.sv",
    "build/patched/rtl/aqm_sram_2048x39.sv",
    "build/patched/rtl/aqm_clock_divider.sv",
    "build/patched/rtl/aqm_pixel_input.sv",
    "build/patched/rtl/aqm_line_buffer.sv",
    "build/patched/rtl/aqm_neighbors.sv",
    "build/patched/rtl/aqm_plane_predictor.sv",
    "build/patched/rtl/aqm_hadamard_row.sv",
    "build/patched/rtl/aqm_column_accumulator.sv",
    "build/patched/rtl/aqm_satd_sum.sv",
    "build/patched/rtl/aqm_source_modes.sv",
    "build/patched/rtl/aqm_intra.sv",
    "build/patched/rtl/aqm_edge_motion.sv",
    "build/patched/rtl/aqm_block.sv",
    "build/patched/rtl/aqm_map.sv",
    "build/patched/rtl/aqm_offset_clip.sv",
    "build/patched/rtl/aqm_normalize.sv",
    "build/patched/rtl/aqm_axil_slave.sv",
    "build/patched/rtl/aqm_registers.sv",
    "build/patched/rtl/genipap_aqm.sv"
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
      "build/patched/tb/aqm_tb_axil_master.sv",
      "build/patched/tb/aqm_tb_clock_check.sv",
      "build/patched/tb/aqm_tb_ready_source.sv",
      "build/patched/tb/aqm_tb_reset_model.sv",
      "build/patched/tb/aqm_tb_stream_check.sv",
      "build/patched/tb/genipap_aqm_tb.sv"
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
    ],
    "defines": {
      "AQM_DUT": "genipap_aqm"
    }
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
