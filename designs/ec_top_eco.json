{
  "top": "ec_top",
  "files": [
    "build/eco/src/rtl/common/ec_clock_gate.sv",
    "build/eco/src/rtl/common/ec_reset_sync.sv",
    "build/eco/src/rtl/common/ec_sram_1p256x64.sv",
    "build/eco/src/rtl/common/ec_sram_2p256x32.sv",
    "build/eco/src/rtl/common/ec_sync_bit.sv",
    "build/eco/src/rtl/common/ec_train_sequence.sv",
    "build/eco/src/rtl/pair/ec_pair.sv",
    "build/eco/src/rtl/pair/ec_pair_frame_control.sv",
    "build/eco/src/rtl/pair/ec_pair_history.sv",
    "build/eco/src/rtl/pair/ec_pair_lane.sv",
    "build/eco/src/rtl/pair/ec_pair_load_port.sv",
    "build/eco/src/rtl/pair/ec_pair_replica.sv",
    "build/eco/src/rtl/pair/ec_pair_stream.sv",
    "build/eco/src/rtl/trainer/ec_trainer.sv",
    "build/eco/src/rtl/trainer/ec_trainer_column.sv",
    "build/eco/src/rtl/trainer/ec_trainer_divider.sv",
    "build/eco/src/rtl/trainer/ec_trainer_mac.sv",
    "build/eco/src/rtl/trainer/ec_trainer_regressor.sv",
    "build/eco/src/rtl/top/ec_hub_apb.sv",
    "build/eco/src/rtl/top/ec_hub_converter.sv",
    "build/eco/src/rtl/top/ec_hub_error.sv",
    "build/eco/src/rtl/top/ec_hub_gates.sv",
    "build/eco/src/rtl/top/ec_hub_link.sv",
    "build/eco/src/rtl/top/ec_hub_port.sv",
    "build/eco/src/rtl/top/ec_hub_receive.sv",
    "build/eco/src/rtl/top/ec_hub_registers.sv",
    "build/eco/src/rtl/top/ec_hub_settings.sv",
    "build/eco/src/rtl/top/ec_hub_train.sv",
    "build/eco/src/rtl/top/ec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_afe",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ec_top_tb",
    "files": [
      "build/eco/src/tb/ec_bench_pkg.sv",
      "build/eco/src/tb/ec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/train_pair3.hex",
      "tests/cases/train_pair3_w64.hex"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=train",
      "+test=d2",
      "+test=d4 +afe_ns=50.1",
      "+test=late +afe_ns=49.9",
      "+test=resets",
      "+test=pair_updown",
      "+test=slip",
      "+test=regs",
      "+test=slips",
      "+test=train_restart",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ec_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ec_top/config.mk",
    "sdc": [
      "constraints/ec_top.sdc"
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
