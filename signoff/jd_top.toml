# ============================================================================
# jd_top.toml  Sign-off configuration of the detector top
# ============================================================================
include = "signoff/jd_top.limits.toml"
design  = "designs/jd_top.json"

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

# Memories with the project's overwrite models
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Hardened lane, views from its own flow
[[macro]]
name = "jd_lane"
lef  = "build/jd_lane/views/jd_lane.lef"
gds  = "build/jd_lane/final/final.gds"
lib  = { slow = "build/jd_lane/views/jd_lane_slow.lib", fast = "build/jd_lane/views/jd_lane_fast.lib", typical = "build/jd_lane/views/jd_lane_typical.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
