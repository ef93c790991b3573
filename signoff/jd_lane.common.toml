# ============================================================================
# jd_lane.common.toml  Sign-off settings shared by both revisions
# ============================================================================
design = "designs/jd_lane.json"

# Memories with the project's overwrite models
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The lane takes its reset already synchronised from the top, and its clock
# gates take scan_en as their test enable, so the lane's test_mode port,
# kept for the same test interface as the top's, is read by nothing.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the lane's test interface and has no use inside the lane: its reset comes synchronised from the top and its clock gates are enabled by scan_en"

# Lane port budgets
# Every lane port is registered on both sides of the boundary, so the top's
# share of a path is its flop and the wire: 0.6667 ns, 60% of the 1.1111 ns
# period, outside and 40% inside. The reset, which fans out inside the lane,
# is given 0.3333 ns (30%) outside and 70% inside.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.3333]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6667]
output_ns = [0.0, 0.6667]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Register bits that synthesis removes
# Each is constant once loaded or equal to a flop that synthesis keeps:
# symbol_count[2] is 1 for all three spreading factors, block_stop[1] is 1
# for every block, and read_floor[0] and [2] are equal to read_floor[3]. The
# rtl check found these six without a partner on the lane netlist of the
# synthesis flow with arrays mapped as written (runs/r25); what they feed is
# compared over its random cycles.
[[retimed]]
registers = ["u_sova.symbol_count[0]", "u_sova.symbol_count[2]", "u_sova.read_floor[0]", "u_sova.read_floor[2]",
             "u_sova.u_traceback.block_stop[1]", "u_sova.u_traceback.block_high[0]"]
reason    = "synthesis removes these bits as constant once loaded or as equal to a kept flop (symbol_count[2] and block_stop[1] are always 1, read_floor[0] and [2] equal read_floor[3])"
