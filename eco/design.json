{
  "top": "rpdcch",
  "files": [
    "build/eco/src/rtl/rpdcch_pkg.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/cfg_sync.sv",
    "build/eco/src/rtl/tone_bank.sv",
    "build/eco/src/rtl/tone_store.sv",
    "build/eco/src/rtl/est_ram.sv",
    "build/eco/src/rtl/est_store.sv",
    "build/eco/src/rtl/cand_gather.sv",
    "build/eco/src/rtl/booth_encoder.sv",
    "build/eco/src/rtl/booth_sum.sv",
    "build/eco/src/rtl/csa_tree.sv",
    "build/eco/src/rtl/square_sum.sv",
    "build/eco/src/rtl/recip_gain.sv",
    "build/eco/src/rtl/gold_sequence.sv",
    "build/eco/src/rtl/combiner.sv",
    "build/eco/src/rtl/soft_buffer.sv",
    "build/eco/src/rtl/dematcher_array.sv",
    "build/eco/src/rtl/dematcher.sv",
    "build/eco/src/rtl/survivor_bank.sv",
    "build/eco/src/rtl/acs_unit.sv",
    "build/eco/src/rtl/best_state.sv",
    "build/eco/src/rtl/traceback.sv",
    "build/eco/src/rtl/viterbi.sv",
    "build/eco/src/rtl/crc_check.sv",
    "build/eco/src/rtl/result_out.sv",
    "build/eco/src/rtl/pass_through.sv",
    "build/eco/src/rtl/rpdcch.sv"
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
      "build/eco/src/tb/rpdcch_tb.sv"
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
