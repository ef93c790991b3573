# ============================================================================
# jd_top.common.toml  Sign-off settings shared by both revisions
# ============================================================================
design = "designs/jd_top.json"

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

# Registers that synthesis merges with equal ones (rtl check, runs/r26)
[[retimed]]
registers = ["u_residual0.address_q*", "u_residual0.write_enable_q", "u_residual0.chip_enable_q", "u_residual1.address_q*", "u_residual1.write_enable_q", "u_residual1.chip_enable_q", "u_residual2.address_q*", "u_residual2.write_enable_q", "u_residual2.chip_enable_q", "u_residual3.address_q*", "u_residual3.write_enable_q", "u_residual3.chip_enable_q", "u_residual4.address_q*", "u_residual4.write_enable_q", "u_residual4.chip_enable_q", "u_residual5.address_q*", "u_residual5.write_enable_q", "u_residual5.chip_enable_q", "u_residual6.address_q*", "u_residual6.write_enable_q", "u_residual6.chip_enable_q", "lane_rst_n[1]", "lane_rst_n[2]", "lane_rst_n[3]"]
reason    = "the RTL registers the residual SRAMs' address and enables once for each SRAM and the lanes' reset once for each lane; synthesis merges these equal registers into u_residual7's and lane_rst_n[0]"

[[retimed]]
registers = ["job_zero_apriori*", "pass_field", "arrive_field", "u_llr_interface.packet_field", "u_llr_interface.packet_words[2]", "u_llr_interface.packet_words[4]", "u_residual_controller.position_last[0]", "u_receiver.u_fifo.read_gray[3]", "u_receiver.u_fifo.u_write_gray_sync.d[3]"]
reason    = "synthesis merges each with an equal register: pass_field with job_field, job_zero_apriori with record_missing, packet_field with packet_pass[0], arrive_field (the LLR interface's apr_field) with apr_pass[0], the Gray pointers' top bits with the binary pointers' top bits, and constant or equal bits of packet_words and position_last"
