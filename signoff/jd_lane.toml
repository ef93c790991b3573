# ============================================================================
# jd_lane.toml  Sign-off configuration of the detector lane, base revision
# ============================================================================
include = ["signoff/jd_lane.limits.toml", "signoff/jd_lane.common.toml"]

[files]
synth = "build/jd_lane/synth/netlist.v"
odb   = "build/jd_lane/final/final.odb"
gds   = "build/jd_lane/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/jd_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/jd_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }
