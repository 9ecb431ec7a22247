{
  "top": "umq_slice",
  "files": [
    "rtl/umq_icg.sv",
    "rtl/umq_sram_64x256.sv",
    "rtl/umq_sram_256x128.sv",
    "rtl/umq_slice_engine.sv",
    "rtl/umq_slice_first.sv",
    "rtl/umq_slice_intake.sv",
    "rtl/umq_slice_root.sv",
    "rtl/umq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "umq_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/umq_sync.sv",
      "rtl/umq_reset_sync.sv",
      "rtl/umq_spine_bank.sv",
      "rtl/umq_spine_fifo.sv",
      "rtl/umq_spine_station.sv",
      "rtl/umq_spine_reset.sv",
      "rtl/umq_spine_intake.sv",
      "rtl/umq_spine_reduce.sv",
      "rtl/umq_spine_result.sv",
      "rtl/umq_spine_counter_group.sv",
      "rtl/umq_spine_counters.sv",
      "rtl/umq_apb.sv",
      "rtl/umq_top.sv",
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umq_slice/config.mk",
    "sdc": [
      "constraints/umq_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
