{
  "top": "umq_top",
  "files": [
    "rtl/umq_sync.sv",
    "rtl/umq_icg.sv",
    "rtl/umq_sram_64x256.sv",
    "rtl/umq_sram_256x128.sv",
    "rtl/umq_slice_engine.sv",
    "rtl/umq_slice_first.sv",
    "rtl/umq_slice_intake.sv",
    "rtl/umq_slice_root.sv",
    "rtl/umq_slice.sv",
    "rtl/umq_reset_sync.sv",
    "rtl/umq_spine_bank.sv",
    "rtl/umq_spine_fifo.sv",
    "rtl/umq_spine_station.sv",
    "rtl/umq_spine_reset.sv",
    "rtl/umq_spine_intake.sv",
    "rtl/umq_spine_reduce.sv",
    "rtl/umq_spine_verdict.sv",
    "rtl/umq_spine_result.sv",
    "rtl/umq_spine_counter_group.sv",
    "rtl/umq_spine_counters.sv",
    "rtl/umq_apb.sv",
    "rtl/umq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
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
    "top": "umq_tb",
    "files": [
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=latency +also=walks",
      "+test=hazards +also=anyorder",
      "+test=backpressure",
      "+test=capacity +also=model_cases",
      "+test=ageing +also=ageing_inflight",
      "+test=cancel +also=contexts",
      "+test=resets +also=mutant_cases",
      "+test=anysource +also=anysource_inflight",
      "+test=errors_apb +also=offers",
      "+test=random +also=passes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/umq_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "umq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umq_top/config.mk",
    "sdc": [
      "constraints/umq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
