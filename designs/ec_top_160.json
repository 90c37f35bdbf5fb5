{
  "top": "ec_top",
  "files": [
    "build/grade_160/src/rtl/common/ec_clock_gate.sv",
    "build/grade_160/src/rtl/common/ec_reset_sync.sv",
    "build/grade_160/src/rtl/common/ec_sram_1p256x64.sv",
    "build/grade_160/src/rtl/common/ec_sram_2p256x32.sv",
    "build/grade_160/src/rtl/common/ec_sync_bit.sv",
    "build/grade_160/src/rtl/common/ec_train_sequence.sv",
    "build/grade_160/src/rtl/pair/ec_pair.sv",
    "build/grade_160/src/rtl/pair/ec_pair_frame_control.sv",
    "build/grade_160/src/rtl/pair/ec_pair_history.sv",
    "build/grade_160/src/rtl/pair/ec_pair_lane.sv",
    "build/grade_160/src/rtl/pair/ec_pair_load_port.sv",
    "build/grade_160/src/rtl/pair/ec_pair_replica.sv",
    "build/grade_160/src/rtl/pair/ec_pair_stream.sv",
    "build/grade_160/src/rtl/trainer/ec_trainer.sv",
    "build/grade_160/src/rtl/trainer/ec_trainer_column.sv",
    "build/grade_160/src/rtl/trainer/ec_trainer_divider.sv",
    "build/grade_160/src/rtl/trainer/ec_trainer_mac.sv",
    "build/grade_160/src/rtl/trainer/ec_trainer_regressor.sv",
    "build/grade_160/src/rtl/top/ec_hub_apb.sv",
    "build/grade_160/src/rtl/top/ec_hub_converter.sv",
    "build/grade_160/src/rtl/top/ec_hub_error.sv",
    "build/grade_160/src/rtl/top/ec_hub_gates.sv",
    "build/grade_160/src/rtl/top/ec_hub_link.sv",
    "build/grade_160/src/rtl/top/ec_hub_port.sv",
    "build/grade_160/src/rtl/top/ec_hub_receive.sv",
    "build/grade_160/src/rtl/top/ec_hub_registers.sv",
    "build/grade_160/src/rtl/top/ec_hub_settings.sv",
    "build/grade_160/src/rtl/top/ec_hub_train.sv",
    "build/grade_160/src/rtl/top/ec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/grade_160/src/tb/ec_bench_pkg.sv",
      "build/grade_160/src/tb/ec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/train_pair3.hex",
      "tests/cases/train_pair3_w64.hex"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload +period_ns=6.25",
      "+test=train +period_ns=6.25",
      "+test=d2 +period_ns=6.25",
      "+test=d4 +afe_ns=50.1 +period_ns=6.25",
      "+test=late +afe_ns=49.9 +period_ns=6.25",
      "+test=resets +period_ns=6.25",
      "+test=pair_updown +period_ns=6.25",
      "+test=slip +period_ns=6.25",
      "+test=regs +period_ns=6.25",
      "+test=slips +period_ns=6.25",
      "+test=train_restart +period_ns=6.25",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +period_ns=6.25"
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
      "constraints/ec_top_160_func.sdc"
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
