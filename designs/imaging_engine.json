{
  "top": "imaging_engine",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/grid_bilinear.sv",
    "rtl/rf_buffer.sv",
    "rtl/rx_interp.sv",
    "rtl/part_lane.sv",
    "rtl/sample_capture.sv",
    "rtl/beam_partition.sv",
    "rtl/reg_if.sv",
    "rtl/frame_seq.sv",
    "rtl/tracker_fir.sv",
    "rtl/tracker_divider.sv",
    "rtl/tracker.sv",
    "rtl/ray_lane_root.sv",
    "rtl/ray_lane_march.sv",
    "rtl/ray_lane_refract.sv",
    "rtl/ray_lane_deposit.sv",
    "rtl/ray_lane.sv",
    "rtl/ray_marcher.sv",
    "rtl/tx_interp.sv",
    "rtl/compound_bank.sv",
    "rtl/compound.sv",
    "rtl/line_stream.sv",
    "rtl/imaging_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sample",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imaging_engine_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/adc_model.sv",
      "tb/pulser_model.sv",
      "tb/frame_memory_model.sv",
      "tb/register_master.sv",
      "tb/imaging_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=steep",
      "+test=empty_iface",
      "+test=saturation",
      "+test=late_delays",
      "+test=config_change",
      "+test=node_row",
      "+test=long_march",
      "+test=resets +verilator+rand+reset+2",
      "+test=stuck_valid",
      "+test=late_shot",
      "+test=crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "beam_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/imaging_engine.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
