{
  "top": "ec_pair",
  "files": [
    "build/eco/src/rtl/common/ec_clock_gate.sv",
    "build/eco/src/rtl/common/ec_reset_sync.sv",
    "build/eco/src/rtl/common/ec_sram_2p256x32.sv",
    "build/eco/src/rtl/common/ec_sync_bit.sv",
    "build/eco/src/rtl/pair/ec_pair.sv",
    "build/eco/src/rtl/pair/ec_pair_frame_control.sv",
    "build/eco/src/rtl/pair/ec_pair_history.sv",
    "build/eco/src/rtl/pair/ec_pair_lane.sv",
    "build/eco/src/rtl/pair/ec_pair_load_port.sv",
    "build/eco/src/rtl/pair/ec_pair_replica.sv",
    "build/eco/src/rtl/pair/ec_pair_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/eco/src/tb/ec_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=registers +period_ns=6.25",
      "+test=frames +period_ns=6.25",
      "+test=loads +period_ns=6.25",
      "+test=loads +seed=2 +period_ns=6.25",
      "+test=saturation +period_ns=6.25",
      "+test=traffic +period_ns=6.25",
      "+test=traffic +seed=2 +period_ns=6.25",
      "+test=spacing +period_ns=6.25"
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
      "constraints/ec_pair_160_func.sdc"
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
