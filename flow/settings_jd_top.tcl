# ============================================================================
# settings_jd_top.tcl  Top settings by stage
# ============================================================================

# Floorplan
set die_size        {420.0 280.0}
set core_margin     1.08
set west_corridor   6.0
set middle_channel  11.0
set bank_gap        20.0
set macro_halo      2.0
set min_row_width   14.0
set pin_band        4.0
set keepout         {265.0 128.0 295.0 152.0}
set macro_orient    {fakeram_256x128 R0 jd_lane R0}

# Pins
set pin_regions {
    left:134-146 {chip_* sig_*}
    right:100-180 {llr_*}
    bottom:215-285 {core_clk fe_clk core_rst_n fe_rst_n scan_* test_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# Routing layers
set signal_layers M2-M7
set clock_layers  M4-M7

# Placement, with no utilization target for the top's own area
set utilization     0.0
set place_density   0.55
# Congestion is estimated over bounding boxes, so nets that cross the lane
# column through its channels read as overflow over the lanes. Placement is
# not routability driven here.
set place_options   {}
set max_utilization 0.70
set max_slvt_share  0.32

# Scan chains by clock port
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 fe_clk}
