# ============================================================================
# jd_lane_eco.toml  Sign-off configuration of the detector lane, ECO revision
# ============================================================================
include = ["signoff/jd_lane_eco.limits.toml", "signoff/jd_lane.common.toml"]

[files]
synth = "build/jd_lane/synth/netlist.v"
odb   = "build/jd_lane_eco/final/final.odb"
gds   = "build/jd_lane_eco/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/jd_lane.sdc"]
vars = { SIGNOFF_MODE = "func", SIGNOFF_REVISION = "eco" }

[[mode]]
name = "shift"
sdc  = ["constraints/jd_lane.sdc"]
vars = { SIGNOFF_MODE = "shift", SIGNOFF_REVISION = "eco" }

# The ECO script starts from the base revision's final database
[frozen]
start  = "build/jd_lane/final/final.odb"
reason = "the ECO revision is the ECO script run on the routed base revision"

# Cells new, removed, resized or moved, against the synthesized cells: at
# most 3% of the level's instances
[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) / synth_cells"
max    = 0.03
