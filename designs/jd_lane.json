{
  "top": "jd_lane",
  "files": ["rtl/common/jd_clock_gate.sv", "rtl/common/jd_fifo.sv", "rtl/common/jd_skid_buffer.sv",
            "rtl/common/jd_sram_256x64.sv", "rtl/common/jd_sram_64x256.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.1111, "target_ns": 1.1111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "jd_lane_tb", "files": ["tb/jd_stream_check.sv", "tb/jd_lane_tb.sv"], "inc": [],
            "data": ["tests/cases/lane"], "seconds": 20, "timescale": "1ns/1ps",
            "plusargs": ["+test=sf16", "+test=sf8", "+test=sf4", "+test=idle", "+test=stalls",
                         "+test=extremes", "+test=extremes8", "+test=coupled", "+test=weak", "+test=resets",
                         "+test=reset_read"]},
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings_jd_lane.tcl", "sdc": ["constraints/jd_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
