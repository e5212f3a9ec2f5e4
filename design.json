{
  "top": "rpdcch",
  "files": [
    "rtl/rpdcch_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/tone_bank.sv",
    "rtl/tone_store.sv",
    "rtl/est_ram.sv",
    "rtl/est_store.sv",
    "rtl/cand_gather.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_sum.sv",
    "rtl/csa_tree.sv",
    "rtl/square_sum.sv",
    "rtl/recip_gain.sv",
    "rtl/gold_sequence.sv",
    "rtl/combiner.sv",
    "rtl/soft_buffer.sv",
    "rtl/dematcher_array.sv",
    "rtl/dematcher.sv",
    "rtl/survivor_bank.sv",
    "rtl/acs_unit.sv",
    "rtl/best_state.sv",
    "rtl/traceback.sv",
    "rtl/viterbi.sv",
    "rtl/crc_check.sv",
    "rtl/result_out.sv",
    "rtl/pass_through.sv",
    "rtl/rpdcch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpdcch_tb",
    "files": [
      "tb/rpdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=dmrs",
      "+test=elens",
      "+test=cases",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=overrun",
      "+test=reg_worst",
      "+test=gather",
      "+test=waiting"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpdcch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
