# ============================================================================
# place_global.tcl  Global placement, pins and scan stitching
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
check_macros

# ----------------------------------------------------------------------------
# Placement without pins, then pins, then placement
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density

foreach {region patterns} $pin_regions {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks

global_placement -density $place_density -timing_driven {*}$place_options

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl
global_connect
check_supplies 0
check_endpoints

write_db $out_dir/$design.odb
