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
set sram_row  [expr {2 * $pin_channel + 2 * $sram_gap}]
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $width * $height}]
        set sram_row  [expr {$sram_row + $width}]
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
# The fakeram pins are on the west edge of the LEF and are reached along M4,
# so the macros stand upright, in two pairs whose pin faces meet across a
# channel with rows for the buffers at the pins. Turned by 90 degrees, the
# first data pin of each macro had no access point. West to east: decisions
# beside the traceback and a signature SRAM, then the second signature SRAM
# and the soft symbols nearest the east face that carries ext_ and apr_.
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
if {[llength $decisions] != 1 || [llength $soft] != 1 || [llength $signatures] != 2} {
    error "SRAMs not recognized: [lmap inst $srams { $inst getName }]"
}
set order [list \
    [lindex $decisions 0]  MY $pin_channel \
    [lindex $signatures 0] R0 $sram_gap \
    [lindex $signatures 1] MY $pin_channel \
    [lindex $soft 0]       R0 0]

# Each macro is raised by less than a pitch so that its pin centres meet the
# M4 tracks.
proc next_track {layer value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach track [$grid getGridY] {
        if {$track >= $value} { return $track }
    }
    error "no $layer track above $value"
}

set core  [$block getCoreArea]
set x     [expr {[$core xMin] + round($sram_gap * $dbu)}]
set y     [$core yMin]
foreach {inst orient space} $order {
    $inst setOrient $orient
    $inst setLocation $x $y
    set pin [[$inst findITerm {rd_out[0]}] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $inst setLocation $x [expr {$y + [next_track M4 $centre] - $centre}]
    $inst setPlacementStatus FIRM
    set x [expr {[[$inst getBBox] xMax] + round($space * $dbu)}]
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
# A band beside each pin face is kept at half density, so that the later
# hold repair on the SRAM inputs finds space next to the pins.
foreach {inst orient space} $order {
    set box [$inst getBBox]
    set width [expr {int($pin_band * $dbu)}]
    if {$orient eq "R0"} {
        set band [odb::dbBlockage_create $block [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set band [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    }
    $band setMaxDensity 50
}

# ----------------------------------------------------------------------------
# Room at the pin face
# ----------------------------------------------------------------------------
# The east face carries some 570 pins, each with an input buffer or an output
# driver, hold cells and a port register. In runs/r18 the router's last
# violations all lay within 17 um of that face (M3 against the supply via
# stacks), and an input buffer was legalized 19 um from its pin. A band of
# lower density in front of the face keeps other logic back during global
# placement; like the bands above it is taken off before legalization.
if {[info exists face_band]} {
    lassign $face_band face_width face_density
    set core [$block getCoreArea]
    set band [odb::dbBlockage_create $block [expr {[$core xMax] - int($face_width * $dbu)}] [$core yMin] \
        [$core xMax] [$core yMax]]
    $band setMaxDensity $face_density
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros

write_db $out_dir/$design.odb
