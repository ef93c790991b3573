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
# Signal pins stay off the tracks of supply straps that end on the die's
# edge: the lane's M6 straps end on its east and west edges as supply pins,
# and signal pins placed on their tracks shorted to them (runs/r17). Each
# strap's interval of the edge, widened by a spacing, takes no pin on any
# layer.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set margin [expr {round(0.2 * $dbu)}]
set excludes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $pin_layers_horizontal} {
                set low  [expr {([$box yMin] - $margin) / double($dbu)}]
                set high [expr {([$box yMax] + $margin) / double($dbu)}]
                if {[$box xMin] <= [$die xMin]} { lappend excludes [format "left:%.3f-%.3f" $low $high] }
                if {[$box xMax] >= [$die xMax]} { lappend excludes [format "right:%.3f-%.3f" $low $high] }
            }
            if {$layer in $pin_layers_vertical} {
                set low  [expr {([$box xMin] - $margin) / double($dbu)}]
                set high [expr {([$box xMax] + $margin) / double($dbu)}]
                if {[$box yMin] <= [$die yMin]} { lappend excludes [format "bottom:%.3f-%.3f" $low $high] }
                if {[$box yMax] >= [$die yMax]} { lappend excludes [format "top:%.3f-%.3f" $low $high] }
            }
        }
    }
}
set excludes [lsort -unique $excludes]
puts "pin intervals kept clear of supply straps: [llength $excludes]"
set exclude_args {}
foreach interval $excludes { lappend exclude_args -exclude $interval }
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks {*}$exclude_args

global_placement -density $place_density -timing_driven {*}$place_options

# Cells that the floorplan put in a port fence as FIRM are released to the
# legalizer and the later repairs.
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "cells released from their floorplan places: $released"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl
global_connect
check_supplies 0
check_endpoints

write_db $out_dir/$design.odb
