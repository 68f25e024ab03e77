{
  "top": "enif_tc",
  "files": [
    "rtl/enif_tc_sync.sv",
    "rtl/enif_tc_reset_sync.sv",
    "rtl/enif_tc_clock_gate.sv",
    "rtl/enif_tc_sram.sv",
    "rtl/enif_tc_footprint.sv",
    "rtl/enif_tc_line_number.sv",
    "rtl/enif_tc_bank_pair.sv",
    "rtl/enif_tc_xbar.sv",
    "rtl/enif_tc_ring_regs.sv",
    "rtl/enif_tc_ring_node.sv",
    "rtl/enif_tc_cdc.sv",
    "rtl/enif_tc_input.sv",
    "rtl/enif_tc_stage_f.sv",
    "rtl/enif_tc_tags.sv",
    "rtl/enif_tc_stage_t.sv",
    "rtl/enif_tc_sched.sv",
    "rtl/enif_tc_miss.sv",
    "rtl/enif_tc_output.sv",
    "rtl/enif_tc.sv"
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
    "top": "enif_tc_tb",
    "files": [
      "tb/enif_tc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=replay_sets",
      "+test=wrap",
      "+test=misses",
      "+test=core_reset,core_reset_apply,core_reset_status,core_reset_counters",
      "+test=ring_reset",
      "+test=ring",
      "+test=invalidate",
      "+test=mip",
      "+test=random",
      "+test=clamped_hits,clamped_mixed,identical_pairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/enif_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/enif_tc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_texels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced Texture Unit Design for 3D Rendering System"
    ]
  }
}