{
  "top": "jd_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.1111, "target_ns": 1.1111},
             {"port": "fe_clk", "period_ns": 2.0345, "target_ns": 2.0345}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "jd_top_tb", "files": ["tb/jd_stream_check.sv", "tb/jd_decoder_standin.sv", "tb/jd_top_tb.sv"], "inc": [],
            "data": ["tests/cases/top"], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=mixed", "+test=sf4_sf8", "+test=user_counts", "+test=llr_flow",
                         "+test=fe_reset", "+test=core_reset", "+test=packets", "+test=backpressure", "+test=pairing",
                         "+test=extremes", "+test=early_apriori"]},
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "jd_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_jd_top.tcl", "sdc": ["constraints/jd_top.sdc"]},
  "goal": {"figure": "bench_field_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
