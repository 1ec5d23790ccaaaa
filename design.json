{
  "top": "mulloway_acq",
  "files": [
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_clocks.sv",
    "rtl/acq_handover.sv",
    "rtl/acq_ingest.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_lane_booth_encoder.sv",
    "rtl/acq_lane_csa_tree.sv",
    "rtl/acq_lane_product.sv",
    "rtl/acq_lane_records.sv",
    "rtl/acq_lane_seed.sv",
    "rtl/acq_lane_square.sv",
    "rtl/acq_lane_update.sv",
    "rtl/acq_lane_variance.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_regs_file.sv",
    "rtl/acq_regs_port.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_scorer.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_sram_event.sv",
    "rtl/acq_sram_score.sv",
    "rtl/acq_sram_state.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_weight_rom.sv",
    "rtl/mulloway_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_hk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mulloway_acq",
    "files": [
      "tb/tb_port_checks.sv",
      "tb/tb_mulloway_acq.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +ready=random +seed=1",
      "+test=rates",
      "+test=overflow +overflow",
      "+test=workload +measure",
      "+test=long_gap",
      "+test=neighbours",
      "+test=handover_hold",
      "+test=registers",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mulloway.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
