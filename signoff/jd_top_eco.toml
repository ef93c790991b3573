# ============================================================================
# jd_top_eco.toml  Sign-off configuration of the detector top, ECO revision
# ============================================================================
include = ["signoff/jd_top_eco.limits.toml", "signoff/jd_top.common.toml"]

[files]
synth = "build/jd_top/synth/netlist.v"
odb   = "build/jd_top_eco/final/final.odb"
gds   = "build/jd_top_eco/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/jd_top.sdc"]
vars = { SIGNOFF_MODE = "func", SIGNOFF_REVISION = "eco" }

[[mode]]
name = "shift"
sdc  = ["constraints/jd_top.sdc"]
vars = { SIGNOFF_MODE = "shift", SIGNOFF_REVISION = "eco" }

# Hardened lane, ECO revision, views from its own flow
[[macro]]
name = "jd_lane"
lef  = "build/jd_lane_eco/views/jd_lane.lef"
gds  = "build/jd_lane_eco/final/final.gds"
lib  = { slow = "build/jd_lane_eco/views/jd_lane_slow.lib", fast = "build/jd_lane_eco/views/jd_lane_fast.lib", typical = "build/jd_lane_eco/views/jd_lane_typical.lib" }

# The ECO script starts from the base revision's final database
[frozen]
start  = "build/jd_top/final/final.odb"
reason = "the ECO revision is the ECO script run on the routed base revision"

# Cells new, removed, resized or moved, against the synthesized cells: at
# most 3% of the level's instances
[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) / synth_cells"
max    = 0.03
