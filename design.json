{
  "top": "demb",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_eng", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_wfm", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_eng_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_wfm_n", "active": "low", "sync": false}],
  "bench": {
    "top": "demb_tb",
    "files": ["tb/demb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=idle_end +also=delay64,tone64",
      "+test=coef_race +also=set_status",
      "+test=packets",
      "+test=bypass",
      "+test=power",
      "+test=pgood_loss",
      "+test=reset_eng",
      "+test=reset_wfm",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demb_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/demb_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
