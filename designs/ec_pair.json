{
  "top": "ec_pair",
  "files": [
    "rtl/common/ec_clock_gate.sv",
    "rtl/common/ec_reset_sync.sv",
    "rtl/common/ec_sram_2p256x32.sv",
    "rtl/common/ec_sync_bit.sv",
    "rtl/pair/ec_pair.sv",
    "rtl/pair/ec_pair_frame_control.sv",
    "rtl/pair/ec_pair_history.sv",
    "rtl/pair/ec_pair_lane.sv",
    "rtl/pair/ec_pair_load_port.sv",
    "rtl/pair/ec_pair_replica.sv",
    "rtl/pair/ec_pair_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ec_pair_tb",
    "files": [
      "tb/ec_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=frames",
      "+test=loads",
      "+test=loads +seed=2",
      "+test=saturation",
      "+test=traffic",
      "+test=traffic +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ec_pair/config.mk",
    "sdc": [
      "constraints/ec_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
