# ============================================================================
# settings_jd_lane.tcl  Lane settings by stage
# ============================================================================

# Floorplan
set lane_height   62.64
set core_margin   0.54
set utilization   0.53
set macro_halo    2.0
set min_row_width 14.0
set pin_band      4.0
set sram_orient   R270
set macro_orient  {fakeram_256x64 R270 fakeram7_64x256 R270}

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
