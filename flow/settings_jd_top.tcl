# ============================================================================
# settings_jd_top.tcl  Top settings by stage
# ============================================================================

# Floorplan
set die_size        {480.0 320.0}
set core_margin     1.08
set west_corridor   6.0
set middle_channel  11.0
set bank_gap        20.0
set sram_edge_gap   1.08
set macro_halo      2.0
set min_row_width   14.0
set pin_band        4.0
set keepout         {305.0 148.0 335.0 172.0}
# Low-density band in front of each lane's east face: width (um), density (%)
set face_band       {16.0 10}
# Placement density in the lanes' channels and west corridor (%)
set column_density  2
set macro_orient    {fakeram_256x128 R0 jd_lane R0}
# Fence for the registers at these ports in the middle channel: its centre
# as a fraction of the way from the core's west edge to the lanes' east
# faces, its width (um), and the most cells it may take
set port_fence_ports    {sig_*}
set port_fence_position 0.5
set port_fence_width    40.0
set port_fence_limit    200

# Pins
set pin_regions {
    left:154-166 {chip_* sig_*}
    right:120-200 {llr_*}
    bottom:285-355 {core_clk fe_clk core_rst_n fe_rst_n scan_* test_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# Routing layers
set signal_layers M2-M7
set clock_layers  M4-M7

# Placement, with no utilization target for the top's own area. The hub
# east of the lanes holds under 5,000 um2 of movable cells before repair in
# some 55,000 um2 of rows; at a target density of 0.55 the placer packed them
# against the lanes' faces, where global route then overflowed (runs/r13).
set utilization     0.0
set place_density   0.20
# Congestion is estimated over bounding boxes, so nets that cross the lane
# column through its channels read as overflow over the lanes. Placement is
# not routability driven here.
set place_options   {}
set max_utilization 0.70
set max_slvt_share  0.32

# Every output port gets a buffer at its pin in the placement stage
set buffer_outputs  1

# Scan chains by clock port
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 fe_clk}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
# One buffer at each clock port drives the tree (cts.tcl)
set clock_port_buffers {core_clk BUFx12f_ASAP7_75t_L fe_clk BUFx12f_ASAP7_75t_L}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Residual SRAM clock pins lead the registers by 30 ps, and each lane's clock
# pin by the lane's own insertion, so that its registers meet the top's
set clock_delay_buffer BUFx4_ASAP7_75t_L
# Allowance for a pin's own branch from the clock port's net (ps)
set root_branch       40
# A tree net that reaches a register farther than this from its buffer is
# split as one over the slew limit (um, clock_split.tcl)
set clock_split_distance 50.0
set early_clock_pins  {fakeram_256x128 clk 30 jd_lane core_clk insertion}
# Gated branches aimed off the mean of their clock's free registers (ps,
# negative is earlier). The signature word's registers launch the parser's
# decode across the hub to its entry gates and user registers, and capture
# only ports with the 611 ps that the 500 ps budget leaves: on global-route
# parasitics of runs/r31 the word's paths read -73.0 ps while sig_data's kept
# +175.9 ps and sig_valid's path to the word gate's enable +52.4 ps (fence at
# 0.9 of the column; half way, -66.5 ps and +186.9 ps in runs/r30).
set gate_skew {u_config_parser.u_word_gate.u_icg -100.0}

# Repair after the tree, with the ECO's headroom (ps)
set slew_margin     25
set hold_margin     11
set setup_margin    0

# Routing
set route_adjustment 0.25
# The repair stage's route drops the tree's non-default rules and leaves
# residual overflow to the route stage
set repair_route_relaxed 1
# Setup is repaired on placement parasitics in the tree stage only: on
# global-route parasitics its repair had not ended a pass in an hour (runs/r16)
set repair_global_setup 0

# Final
set boundary_ports {chip_* sig_* llr_*}

# Parasitic estimates
# The top's nets run between blocks and are mostly long, so before global
# route they are estimated on M5, the middle of its M4 to M7 signal stack.
set signal_wire_layer M5
