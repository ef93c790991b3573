# ============================================================================
# floorplan_jd_top.tcl  Top outline, lane column, residual banks, keep-out
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign $die_size die_width die_height
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros go on the row and site grid, rounded into the core. place_macro then
# puts the pins on tracks, which may lift a macro by part of a row, so one at
# the north edge is let down a row.
proc place_on_grid {inst x y} {
    global core_x0 core_y0 core_y1 dbu
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {min($y, $core_y1 - $height - 0.270)}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054 + 1e-6) * 0.054}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / 0.270 + 1e-6) * 0.270}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# ----------------------------------------------------------------------------
# Lane column along the west side
# ----------------------------------------------------------------------------
# u_lane0 stands north. The middle channel carries chip_ and sig_ from the
# west pins to the hub, the outer channels share what is left.
set lanes [instances_of jd_lane]
if {[llength $lanes] != 4} { error "expected four lanes, found [llength $lanes]" }
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]
set lane_width  [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
set side_channel [expr {($core_y1 - $core_y0 - 4 * $lane_height - $middle_channel) / 2}]
if {$side_channel < 0 || $side_channel > 12} { error "lane channel of $side_channel um" }
set lane_x [expr {$core_x0 + $west_corridor}]
if {$lane_x + $lane_width > [lindex $keepout 0]} {
    error [format "lanes of %.1f um reach the keep-out at x = %.1f um" $lane_width [lindex $keepout 0]]
}
set lane_y [list \
    [expr {$core_y1 - $lane_height}] \
    [expr {$core_y1 - 2 * $lane_height - $side_channel}] \
    [expr {$core_y0 + $lane_height + $side_channel}] \
    $core_y0]
foreach inst $lanes y $lane_y {
    place_on_grid $inst $lane_x $y
}
puts [format "lanes %.2f x %.2f um, channels %.2f and %.2f um" \
    $lane_width $lane_height $side_channel $middle_channel]

# ----------------------------------------------------------------------------
# Residual banks in the hub
# ----------------------------------------------------------------------------
# Antennas 0 to 3 north, 4 to 7 south, flush with the east core edge. Pins
# face west to the hub logic, with a tap-wide gap behind each macro. The
# first data pin lies 48 nm from the macro's south edge, so each bank keeps a
# gap to the core edge for its access.
set residuals [instances_of fakeram_256x128]
if {[llength $residuals] != 8} { error "expected eight residual SRAMs, found [llength $residuals]" }
set sram_width  [expr {[[[lindex $residuals 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $residuals 0] getMaster] getHeight] / double($dbu)}]
set bank_x [expr {$core_x1 - 4 * $sram_width - 3 * $bank_gap}]
foreach inst $residuals {
    regexp {u_residual(\d)} [$inst getName] -> antenna
    set column [expr {$antenna % 4}]
    set x [expr {$bank_x + $column * ($sram_width + $bank_gap)}]
    set y [expr {$antenna < 4 ? $core_y1 - $sram_height - $sram_edge_gap : $core_y0 + $sram_edge_gap}]
    place_on_grid $inst $x $y
}

# ----------------------------------------------------------------------------
# Keep-out for the thermal sensor and process monitor
# ----------------------------------------------------------------------------
lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# cut_rows leaves rows under a blockage, and with them taps and the M1 and M2
# rails. Each row through the keep-out is split around it here, with one row
# and one micron to spare, since pdngen also drops rails that run along the
# obstruction's edge and would leave the cells beside it unpowered.
set spare_x [expr {round(1.0 * $dbu)}]
set spare_y [expr {round(0.27 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 - $spare_y || [$box yMin] >= $y2 + $spare_y ||
        [$box xMax] <= $x1 - $spare_x || [$box xMin] >= $x2 + $spare_x} continue
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr {($x1 - $spare_x - $origin_x) / $pitch}]
    set east_start [expr {$origin_x + int(ceil(double($x2 + $spare_x - $origin_x) / $pitch)) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
    }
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
foreach inst $residuals {
    set box [$inst getBBox]
    set band [odb::dbBlockage_create $block [expr {[$box xMin] - int($pin_band * $dbu)}] [$box yMin] \
        [$box xMin] [$box yMax]]
    $band setMaxDensity 50
}

# ----------------------------------------------------------------------------
# Room for the lanes' buses at their east faces
# ----------------------------------------------------------------------------
# Each lane brings some 570 pins out on its east face, and global placement
# packed the hub registers that they meet against the faces. Global route
# then overflowed in the 20 um in front of the middle two lanes and spilled
# into the lanes' blocked area behind them (runs/r13). A band of low
# density in front of every face keeps the hub's logic back from the pins.
# The channels between the lanes and the corridor west of them keep their
# rows for the repeaters of the nets that cross the column, but the placer is
# kept out of them: at the hub's low density it moved hub registers into the
# channels, and the nets between neighbouring channels then crossed the
# lanes' blocked area (runs/r13).
lassign $face_band face_width face_density
# The band leaves out the signature input's fence (below).
set column_x1 [[[lindex $lanes 0] getBBox] xMax]
set fence_centre [expr {$core_x0 + $port_fence_position * ($column_x1 / double($dbu) - $core_x0)}]
set fence_x0 [expr {round(($fence_centre - $port_fence_width / 2.0) * $dbu)}]
set fence_x1 [expr {round(($fence_centre + $port_fence_width / 2.0) * $dbu)}]
set fence_y0 [[[lindex $lanes 2] getBBox] yMax]
set fence_y1 [[[lindex $lanes 1] getBBox] yMin]
set column_x0 [expr {round($core_x0 * $dbu)}]
foreach box [list \
        [list $column_x0 [expr {round($core_y0 * $dbu)}] $column_x1 $fence_y0] \
        [list $column_x0 $fence_y1 $column_x1 [expr {round($core_y1 * $dbu)}]] \
        [list $column_x0 $fence_y0 $fence_x0 $fence_y1] \
        [list $fence_x1 $fence_y0 $column_x1 $fence_y1]] {
    # A fence that reaches the lanes' faces leaves no band east of it.
    if {[lindex $box 0] >= [lindex $box 2]} continue
    set column_band [odb::dbBlockage_create $block {*}$box]
    $column_band setMaxDensity $column_density
}
foreach inst $lanes {
    set box [$inst getBBox]
    set band [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
        [expr {[$box xMax] + int($face_width * $dbu)}] [$box yMax]]
    $band setMaxDensity $face_density
}

# ----------------------------------------------------------------------------
# Signature input half way along the middle channel
# ----------------------------------------------------------------------------
# The registers that capture the fenced input ports, the clock gates that
# those ports enable and the logic between them stand in the middle channel,
# at the fraction of the column that port_fence_position gives. Placed
# freely, u_config_parser's word registers went into the hub, some 290 um
# from their pins, and the input paths crossed the lane column through a
# chain of wire buffers inside the 611 ps that the 500 ps budget leaves:
# sig_data[57] to u_config_parser.word[57] missed setup by 6.4 ps at SS
# (runs/r29). At the channel's west end the word's own paths crossed it
# instead, ahead of the parser's decode: word[0] to user_group[0][8] read
# -126.4 ps on global-route parasitics (runs/r30). Half way they read
# -66.5 ps there (runs/r30), and at 0.9 of the column -73.0 ps, with the
# word gate's enable then 52.4 ps from missing its own input path (runs/r31):
# the word's paths gain nothing east of half way, and the tree stage gives
# them time instead (gate_skew).
set fence_inputs {}
foreach pattern $port_fence_ports {
    lappend fence_inputs {*}[get_ports -quiet -filter "direction == input" $pattern]
}
# A register joins only if no other register reaches its data pins. One
# whose next state also comes from the hub stays there, so that no path
# crosses the channel twice: with u_config_parser's word_valid and
# sig_ready_q in the fence too, the word went east to the parser's next
# state and back to sig_ready_q, with 0.0 ps of setup left at placement
# with ideal clocks (trial of this stage on the placement of runs/r30).
set fence_cells {}
set fence_objects {}
if {[llength $fence_inputs]} {
    foreach pin [get_fanout -from $fence_inputs -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
            lappend fence_cells [[sta::sta_to_db_inst $cell] getName]
            lappend fence_objects $cell
            continue
        }
        if {![regexp {^(DFF|SDF)} $ref]} continue
        set captured 1
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {![$start is_top_level_port]} { set captured 0; break }
        }
        if {$captured} {
            lappend fence_cells [[sta::sta_to_db_inst $cell] getName]
            lappend fence_objects $cell
        }
    }
}
# The logic on the paths from the input ports to the fenced cells joins
# them: sig_valid meets the word gate's enable through an AND with
# sig_ready_q, which placed in the hub would take the enable there and back.
set fenced_pins {}
foreach cell $fence_objects {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} { lappend fenced_pins $pin }
    }
}
if {[llength $fenced_pins]} {
    set from_inputs [dict create]
    foreach pin [get_fanout -from $fence_inputs -flat] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} { dict set from_inputs [get_full_name $cell] 1 }
    }
    foreach pin [get_fanin -to $fenced_pins -flat] {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
        if {![dict exists $from_inputs [get_full_name $cell]]} continue
        if {[regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]} continue
        if {[catch {sta::sta_to_db_inst $cell} inst] || $inst in {NULL {}}} continue
        lappend fence_cells [$inst getName]
    }
}
set fence_cells [lsort -unique $fence_cells]
if {![llength $fence_cells] || [llength $fence_cells] > $port_fence_limit} {
    error "[llength $fence_cells] cells meet the fenced ports, expected 1 to $port_fence_limit"
}
# The cells go on the channel's rows from the fence's west end, in columns
# 6 um apart, and stay FIRM through global placement, which then draws their
# logic to them; the placement stage releases them. A fence region served
# no better: the global placer diverged in it (GPL-0304).
set fence_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $fence_y0 && [$box yMax] <= $fence_y1 && [$box xMin] < $fence_x1} { lappend fence_rows $row }
}
set fence_rows [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $fence_rows]
if {![llength $fence_rows]} { error "no rows in the port fence" }
set slots {}
for {set column 0} {[llength $slots] < [llength $fence_cells]} {incr column} {
    set x [expr {$fence_x0 + round((2.0 + 6.0 * $column) * $dbu)}]
    if {$x >= $fence_x1} { error "the port fence holds too few slots for [llength $fence_cells] cells" }
    foreach row $fence_rows { lappend slots [list $row $x] }
}
foreach name $fence_cells slot [lrange $slots 0 [expr {[llength $fence_cells] - 1}]] {
    lassign $slot row x
    set inst [$block findInst $name]
    lassign [$row getOrigin] origin_x origin_y
    set site_x [expr {$origin_x + (($x - $origin_x) / [$row getSpacing]) * [$row getSpacing]}]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $origin_y
    $inst setPlacementStatus FIRM
    puts "port fence: $name"
}
puts [format "port fence %.2f to %.2f um by %.2f to %.2f um: %d cells" [expr {$fence_x0 / double($dbu)}] \
    [expr {$fence_x1 / double($dbu)}] [expr {$fence_y0 / double($dbu)}] [expr {$fence_y1 / double($dbu)}] \
    [llength $fence_cells]]

set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros
write_db $out_dir/$design.odb
