# ============================================================================
# settings_jd_lane.tcl  Lane settings by stage
# ============================================================================

# Floorplan
set lane_height   72.36
set core_margin   0.54
set utilization   0.53
set macro_halo    1.0
set sram_gap      1.08
set pin_channel   20.0
set min_row_width 14.0
set pin_band      4.0
# Low-density band in front of the east pin face: width (um), density (%)
set face_band     {16.0 50}
set macro_orient  {fakeram_256x64 {R0 MY} fakeram7_64x256 MY}

# Pins
set pin_regions {
    right:* {core_clk res_* cor_* sig_* job_* ext_* apr_*}
    left:*  {rst_n scan_* test_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# Routing layers
set signal_layers M2-M6
set clock_layers  M4-M6

# Placement
set place_density   0.62
set place_options   -routability_driven
set max_utilization 0.70
set max_slvt_share  0.32

# Scan chains by clock port
set scan_chains {0 core_clk 1 core_clk}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
# One buffer at each clock port drives the tree (cts.tcl)
set clock_port_buffers {core_clk BUFx12f_ASAP7_75t_L}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# SRAM clock pins hang on the register tree ahead of the registers (ps)
set clock_delay_buffer BUFx4_ASAP7_75t_L
# Allowance for a pin's own branch from the clock port's net (ps)
set root_branch       40
# The plan's lead is 15 to 45 ps. Aimed at 30 ps on placement parasitics,
# the routed leads were 12.7 to 32.5 ps (runs/r20) and 13.7 to 33.0 ps
# (runs/r21), a mean 8 ps short: the tree stage aims 6 ps further.
set early_clock_pins  {fakeram_256x64 clk 36 fakeram7_64x256 clk 36}

# Repair after the tree, with the ECO's headroom (ps)
set slew_margin     25
set hold_margin     11
set setup_margin    0

# Routing
set route_adjustment 0.15
# Detailed route stops after this many rounds and leaves what remains to the
# ECO: in runs/r18 the lane stood at 8 violations after round 43, and round 44
# alone took over 45 minutes.
set route_end_iteration 40

# Final
# Data ports whose registers set the insertion that the top balances against
set boundary_ports {res_* cor_* sig_* job_* ext_* apr_*}
