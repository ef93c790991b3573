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

# Clock-domain crossings and asynchronous inputs (plan, section on clocks and
# resets). The front-end clock fe_clk and the core clock core_clk are
# unrelated; both resets are asynchronous.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fe_rst_n"]
modes  = ["func"]
reason = "each reset is synchronized into each clock domain by jd_reset_sync: two flops cleared by the reset, then two plain flops that drive every synchronous reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fe_rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode holds every synchronized reset inactive at the output of jd_reset_sync, so the raw resets reach only the synchronizers' first stages; shifting is tested by the project's scan shift simulation"

[[crossing]]
scheme = "synchroniser"
from   = ["u_receiver.u_fifo.write_gray", "u_receiver.u_fifo.read_gray",
          "u_receiver.u_fifo.read_pointer[3]", "u_receiver.u_fifo.write_pointer[3]"]
reason = "Gray-coded pointers of the front-end FIFO, each bit through a two-flop jd_sync into the other clock; synthesis merges each Gray pointer's top bit with the equal top bit of its binary pointer, so that bit leaves from the binary register"

[[crossing]]
scheme = "qualified"
from   = ["u_receiver.u_fifo.g_entry*.stored"]
reason = "FIFO words held in the write clock's entries; the read side selects an entry only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan inputs run straight into the lanes' chains; in func mode scan_en is 0 and the chains carry nothing, and shifting is tested by the project's scan shift simulation"
