{
  "top": "demb",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_eng", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "clk_wfm", "period_ns": 1.0, "target_ns": 1.0}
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
      "+test=workload +wfm_period_ns=1.0",
      "+test=backpressure +wfm_period_ns=1.007",
      "+test=gaps +wfm_period_ns=1.007",
      "+test=idle_end +also=delay64,tone64 +wfm_period_ns=1.007",
      "+test=coef_race +also=set_status +wfm_period_ns=1.007",
      "+test=packets +wfm_period_ns=1.007",
      "+test=bypass +wfm_period_ns=1.007",
      "+test=power +wfm_period_ns=1.007",
      "+test=pgood_loss +wfm_period_ns=1.007",
      "+test=reset_eng +wfm_period_ns=1.007",
      "+test=reset_wfm +wfm_period_ns=1.007",
      "+test=reset_both +wfm_period_ns=1.007"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demb_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/demb_fast_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
