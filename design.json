{
  "top": "lmf",
  "files": [
    "build/fixed/rtl/lmf_sync.sv",
    "build/fixed/rtl/lmf_reset_sync.sv",
    "build/fixed/rtl/lmf_clock_gate.sv",
    "build/fixed/rtl/lmf_sram_256x64.sv",
    "build/fixed/rtl/lmf_sram_64x256.sv",
    "build/fixed/rtl/lmf_sram_2p_128x64.sv",
    "build/fixed/rtl/lmf_input.sv",
    "build/fixed/rtl/lmf_fingerprint.sv",
    "build/fixed/rtl/lmf_anchor.sv",
    "build/fixed/rtl/lmf_cache_slot.sv",
    "build/fixed/rtl/lmf_bucket_cache.sv",
    "build/fixed/rtl/lmf_fetch_table.sv",
    "build/fixed/rtl/lmf_axi.sv",
    "build/fixed/rtl/lmf_return_buffer.sv",
    "build/fixed/rtl/lmf_lookahead.sv",
    "build/fixed/rtl/lmf_scorer.sv",
    "build/fixed/rtl/lmf_regs.sv",
    "build/fixed/rtl/lmf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmf_tb",
    "files": [
      "tb/lmf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dense",
      "+test=misses",
      "+test=history",
      "+test=stalls",
      "+test=backpressure",
      "+test=tables",
      "+test=control",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lmf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lmf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
