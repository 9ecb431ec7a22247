{
  "top": "umq_top",
  "files": [
    "build/eco/src/rtl/umq_sync.sv",
    "build/eco/src/rtl/umq_icg.sv",
    "build/eco/src/rtl/umq_sram_64x256.sv",
    "build/eco/src/rtl/umq_sram_256x128.sv",
    "build/eco/src/rtl/umq_slice_engine.sv",
    "build/eco/src/rtl/umq_slice_first.sv",
    "build/eco/src/rtl/umq_slice_intake.sv",
    "build/eco/src/rtl/umq_slice_root.sv",
    "build/eco/src/rtl/umq_slice.sv",
    "build/eco/src/rtl/umq_reset_sync.sv",
    "build/eco/src/rtl/umq_spine_bank.sv",
    "build/eco/src/rtl/umq_spine_fifo.sv",
    "build/eco/src/rtl/umq_spine_station.sv",
    "build/eco/src/rtl/umq_spine_reset.sv",
    "build/eco/src/rtl/umq_spine_intake.sv",
    "build/eco/src/rtl/umq_spine_reduce.sv",
    "build/eco/src/rtl/umq_spine_verdict.sv",
    "build/eco/src/rtl/umq_spine_result.sv",
    "build/eco/src/rtl/umq_spine_counter_group.sv",
    "build/eco/src/rtl/umq_spine_counters.sv",
    "build/eco/src/rtl/umq_apb.sv",
    "build/eco/src/rtl/umq_top.sv"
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
      "build/eco/src/tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=latency +also=walks +cases=build/eco/src/tests/cases",
      "+test=hazards +also=anyorder +cases=build/eco/src/tests/cases",
      "+test=backpressure +also=refusal +cases=build/eco/src/tests/cases",
      "+test=capacity +also=model_cases +cases=build/eco/src/tests/cases",
      "+test=ageing +also=ageing_inflight +cases=build/eco/src/tests/cases",
      "+test=cancel +also=contexts +cases=build/eco/src/tests/cases",
      "+test=resets +also=mutant_cases +cases=build/eco/src/tests/cases",
      "+test=anysource +cases=build/eco/src/tests/cases",
      "+test=errors_apb +also=offers +cases=build/eco/src/tests/cases",
      "+test=random +also=passes +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/umq_model.py",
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
