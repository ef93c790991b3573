# ============================================================================
# jd_top.toml  Sign-off configuration of the detector top, base revision
# ============================================================================
include = ["signoff/jd_top.limits.toml", "signoff/jd_top.common.toml"]

[files]
synth = "build/jd_top/synth/netlist.v"
odb   = "build/jd_top/final/final.odb"
gds   = "build/jd_top/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/jd_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/jd_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Hardened lane, views from its own flow
[[macro]]
name = "jd_lane"
lef  = "build/jd_lane/views/jd_lane.lef"
gds  = "build/jd_lane/final/final.gds"
lib  = { slow = "build/jd_lane/views/jd_lane_slow.lib", fast = "build/jd_lane/views/jd_lane_fast.lib", typical = "build/jd_lane/views/jd_lane_typical.lib" }
