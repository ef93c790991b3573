# ============================================================================
# floorplan_jd_lane.tcl  Lane outline, SRAM row and taps
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from utilization
# ----------------------------------------------------------------------------
# The height is the top's lane pitch less a channel. The width gives 53% of
# the core outside the SRAMs to standard cells.
set cell_area 0.0
set sram_area 0.0
set sram_row  0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $width * $height}]
        set sram_row  [expr {$sram_row + $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

set row_height 0.270
set site_width 0.054
set core_height [expr {$lane_height - 2 * $core_margin}]
set core_width  [expr {($cell_area / $utilization + $sram_area) / $core_height}]
# Rows east of the SRAMs are either wide enough for a tap or absent.
set core_width [expr {max($core_width, $sram_row + $min_row_width)}]
set core_width [expr {ceil($core_width / $site_width / 4) * 4 * $site_width}]
set die_width  [expr {$core_width + 2 * $core_margin}]
puts [format "cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um" \
    $cell_area $sram_area $die_width $lane_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $lane_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$lane_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM row along the south edge
# ----------------------------------------------------------------------------
# The fakeram pins are on the west edge of the LEF. Turned R270, the pins
# face north into the logic and the macros stand 16.7 and 33.3 um tall.
# West to east: decisions beside the traceback, signatures under the chip
# engine, soft symbols nearest the east face that carries ext_ and apr_.
set decisions {}
set soft {}
set signatures {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        lappend decisions $inst
    } elseif {[string match *soft* [$inst getName]]} {
        lappend soft $inst
    } else {
        lappend signatures $inst
    }
}
set order [concat $decisions $signatures $soft]
if {[llength $decisions] != 1 || [llength $soft] != 1 || [llength $signatures] != 2} {
    error "SRAMs not recognized: [lmap inst $srams { $inst getName }]"
}

set core  [$block getCoreArea]
set x     [$core xMin]
set y     [$core yMin]
foreach inst $order {
    $inst setOrient $sram_orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [[$inst getBBox] xMax]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Room for hold buffers at the SRAM pins
# ----------------------------------------------------------------------------
# A band above each pin face is kept at half density, so that the later hold
# repair on the SRAM inputs finds space next to the pins.
foreach inst $order {
    set box [$inst getBBox]
    set band [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + int($pin_band * $dbu)}]]
    $band setMaxDensity 50
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros

write_db $out_dir/$design.odb
