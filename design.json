{
  "top": "iad",
  "files": [
    "rtl/iad_pkg.sv",
    "rtl/iad_dmrs_jump_pkg.sv",
    "rtl/iad.sv",
    "rtl/iad_candidate_lane.sv",
    "rtl/iad_channel_estimator.sv",
    "rtl/iad_clock_gate.sv",
    "rtl/iad_config_sync.sv",
    "rtl/iad_covariance.sv",
    "rtl/iad_descriptor_queue.sv",
    "rtl/iad_dmrs_sequence.sv",
    "rtl/iad_grid_store.sv",
    "rtl/iad_grid_writer.sv",
    "rtl/iad_lane_array.sv",
    "rtl/iad_lane_merge.sv",
    "rtl/iad_llr_packer.sv",
    "rtl/iad_re_fetch.sv",
    "rtl/iad_reset_sync.sv",
    "rtl/iad_ring_node.sv",
    "rtl/iad_rsqrt.sv",
    "rtl/iad_rsqrt_rom.sv",
    "rtl/iad_scheduler.sv",
    "rtl/iad_sram_256x128.sv",
    "rtl/iad_sram_256x64.sv",
    "rtl/iad_sync.sv",
    "rtl/iad_whitening.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iad_tb",
    "files": [
      "tb/iad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=review",
      "+test=modulations",
      "+test=transmission",
      "+test=slots",
      "+test=backpressure",
      "+test=registers",
      "+test=first_cycle",
      "+test=reset_core",
      "+test=reset_streams",
      "+test=reset_transfer +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iad_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}