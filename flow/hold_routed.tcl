# ============================================================================
# hold_routed.tcl  Last hold repair on extracted routed parasitics
# ============================================================================
# The routed repair fixes hold on its own estimates for the nets it changes.
# Once they are routed and extracted, a few endpoints can still miss: the
# lane's ECO of runs/r26 ended at hold -1.9 ps at FF on one scan input. This
# stage repairs hold again on the extracted database, with delay cells only
# where the margin is missed, and routes only the nets it changes.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_split.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]

load_design $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Parasitics come from a session of its own (extract.tcl, runs/r17)
proc extract_session {out_dir} {
    global num_threads flow_dir
    set ::env(SPEF) [file normalize $out_dir/extracted.spef]
    exec [info nameofexecutable] -exit -no_init -threads $num_threads \
        $flow_dir/extract.tcl > $out_dir/extract.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $out_dir/extracted.spef }
}

proc report_state {title} {
    puts "== $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout
}

extract_session $out_dir
report_state "after the routed repair"

# ----------------------------------------------------------------------------
# Slew on routed wires
# ----------------------------------------------------------------------------
# The repair estimates the nets it changes along their straight path, but
# the router may take one round a block: in the top of runs/r28, wire37496
# drove 213 um of M2 and 78 um of M3 round u_lane2 for 77 um between its
# pins, 508 ps at SS. A buffer or inverter that drives a signal pin over the
# limit on the extracted parasitics takes the strongest size of its kind.
# Other drivers are only reported, since a delay cell is sized for hold, and
# the clock tree is left as the tree stage built it.
proc slew_drivers {limit} {
    global block
    set tree [dict create]
    foreach output [clock_tree_drivers] { dict set tree [[$output getNet] getName] 1 }
    set drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $tree [$net getName]]} continue
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit && $driver ne ""} { dict set drivers [$driver getName] $worst }
    }
    return $drivers
}
#
# A driver already at its strongest size, or above it, gets a repeater of
# that size half way to the loads over the limit, which then drive from it;
# where that point lies over a block, beside the block's edge (below): in
# the top of runs/r29, wire39137/A read 164.5 ps at SS behind wire33761, a
# BUFx12f, across u_lane1.
set slew_sizes {BUF BUFx12f INV INVx13}
set resized_cells {}
set repeater_cells {}
# The block whose outline holds a point (um), or none
proc block_at {x y} {
    global block dbu
    foreach other [$block getInsts] {
        if {![$other isBlock]} continue
        set box [$other getBBox]
        if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] &&
            $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} { return [$other getName] }
    }
    return ""
}
set core_area [$block getCoreArea]
set core_x0 [expr {[$core_area xMin] / double($dbu)}]
set core_x1 [expr {[$core_area xMax] / double($dbu)}]
set core_y0 [expr {[$core_area yMin] / double($dbu)}]
set core_y1 [expr {[$core_area yMax] / double($dbu)}]
proc over_limit_loads {driver limit} {
    set loads {}
    foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $limit} { lappend loads $iterm }
        }
    }
    return $loads
}
# Two passes: a driver sized up in the first that still drives loads over
# the limit gets a repeater in the second. In runs/r31 three drivers sized
# up to BUFx12f left their loads at 126.6 to 133.0 ps at sign-off.
# A driver that got a repeater, and the repeater, are not measured again:
# the driver's net keeps its extracted wire until the route.
set repeated_drivers {}
for {set slew_pass 0} {$slew_pass < 2} {incr slew_pass} {
    dict for {name slew} [slew_drivers $::signal_slew] {
        if {$name in $repeated_drivers || [string match slew_repeater_* $name]} continue
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || ![regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} $master all kind flavour]} {
            puts [format "hold_routed: %s (%s) drives %.1f ps, not sized" $name $master $slew]
            continue
        }
        set stronger [dict get $slew_sizes $kind]_$flavour
        # A driver at that size or above gets a repeater: in runs/r31 the stage
        # swapped wire38497, a BUFx16f whose loads saw 253.6 ps, for the weaker
        # BUFx12f.
        regexp {x([0-9]+)} $master all size
        regexp {x([0-9]+)} $stronger all stronger_size
        if {$size >= $stronger_size} {
            set loads [over_limit_loads $inst $::signal_slew]
            if {![llength $loads]} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set box [$inst getBBox]
            set mid_x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $sum_x / [llength $loads]) / 2.0 / $dbu}]
            set mid_y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $sum_y / [llength $loads]) / 2.0 / $dbu}]
            # A repeater has no site over a block: the midpoint of r29's
            # wire33761 to wire39137 lay over u_lane1, and so did those of r31's
            # wire38497 to wire38496 and wire38765 to wire38360. Global route
            # puts no net over a lane (no M7 guide inside one on the route
            # stage's database of r31): those nets ran round u_lane1 through the
            # west corridor on M2 and M3, some 200 um for a 77 um crossing. The
            # repeater goes 2 um outside the block's edge that such a detour
            # passes, beside the midpoint: its west or east edge for a net that
            # crosses it from south to north, its south or north edge for one
            # that crosses it from west to east, the nearer one that lies in the
            # core and over no block.
            set over_block [block_at $mid_x $mid_y]
            if {$over_block ne ""} {
                set other_box [[$block findInst $over_block] getBBox]
                set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set load_y [expr {$sum_y / [llength $loads] / $dbu}]
                set block_y0 [expr {[$other_box yMin] / double($dbu)}]
                set block_y1 [expr {[$other_box yMax] / double($dbu)}]
                if {min($driver_y, $load_y) <= $block_y0 && max($driver_y, $load_y) >= $block_y1} {
                    set points [list [list [expr {[$other_box xMin] / double($dbu) - 2.0}] $mid_y] \
                                     [list [expr {[$other_box xMax] / double($dbu) + 2.0}] $mid_y]]
                } else {
                    set points [list [list $mid_x [expr {$block_y0 - 2.0}]] [list $mid_x [expr {$block_y1 + 2.0}]]]
                }
                set best ""
                set best_move 1e30
                foreach point $points {
                    lassign $point x y
                    if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} continue
                    if {[block_at $x $y] ne ""} continue
                    set move [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
                    if {$move < $best_move} {
                        set best_move $move
                        set best $point
                    }
                }
                if {$best eq ""} {
                    puts [format "hold_routed: %s (%s) drives %.1f ps at its strongest size; its midpoint lies over %s and no point beside it is free, no repeater" \
                        $name $master $slew $over_block]
                    continue
                }
                puts [format "hold_routed: %s's midpoint (%.1f, %.1f) um lies over %s, its repeater goes to (%.1f, %.1f) um" \
                    $name $mid_x $mid_y $over_block {*}$best]
                lassign $best mid_x mid_y
            }
            set pins {}
            foreach iterm $loads { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
            # An inverter's repeater is a buffer, so that the loads keep their sense
            set cell [expr {$kind eq "INV" ? "BUFx12f_$flavour" : $stronger}]
            insert_buffer -buffer_cell $cell -load_pins $pins -location [list $mid_x $mid_y] \
                -buffer_name slew_repeater_[llength $repeater_cells] -net_name slew_repeater_net_[llength $repeater_cells]
            set driver_net [get_nets -of_objects [lindex $pins 0]]
            set repeater [get_cells -of_objects [get_pins -of_objects $driver_net -filter "direction == output"]]
            lappend repeater_cells [sta::sta_to_db_inst $repeater]
            lappend repeated_drivers $name
            puts [format "hold_routed: %s (%s) drives %.1f ps at its strongest size; %d loads now behind a repeater at (%.1f, %.1f) um" \
                $name $master $slew [llength $loads] $mid_x $mid_y]
            continue
        }
        replace_cell $name $stronger
        lappend resized_cells $inst
        puts [format "hold_routed: %s (%s) drives %.1f ps, now %s" $name $master $slew $stronger]
    }
}

# The margin over the SDC's hold uncertainty: flat timing read hold inside a
# block 4 to 6 ps worse than the block alone, so 5 ps are kept here.
set last_hold_margin 5
set min_slack [sta::worst_slack -min]
puts [format "hold_routed: worst hold slack %.1f ps" $min_slack]
set new_cells {}
if {$min_slack < $last_hold_margin || [llength $resized_cells] || [llength $repeater_cells]} {
    est::set_parasitics_src placement
    set before [dict create]
    foreach inst [$block getInsts] {
        if {$inst ni $repeater_cells} { dict set before [$inst getName] 1 }
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental -allow_congestion
    if {$min_slack < $last_hold_margin} {
        # The ECO revision frees only the two smallest delay cells, as in the
        # routed repair (repair_routed.tcl).
        if {$::sdc_revision eq "eco"} {
            unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
        } else {
            unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
        }
        repair_timing -hold -hold_margin $last_hold_margin -setup_margin [expr {$setup_margin + 15}] \
            -max_utilization 85 -max_buffer_percent 2

        # The repair can leave endpoints as they were (RSZ-0064): in the lane
        # of runs/r29 it put in two cells and left u_sig_port.out_data[25]/D
        # at -4.2 ps at FF, with 217.8 ps of setup slack. Each endpoint still
        # under the margin gets a delay cell ahead of its pin, where setup
        # keeps 60 ps.
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $last_hold_margin \
                              -group_path_count 500 -endpoint_path_count 1] {
            lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
        }
        set pin_cells 0
        foreach item $ends {
            lassign $item name slack
            set pin [get_pins -quiet $name]
            if {$pin eq "" || $slack >= $last_hold_margin} continue
            if {[get_property $pin slack_max] < 60.0} {
                puts [format "hold_routed: %s at %.1f ps of hold keeps too little setup" $name $slack]
                continue
            }
            insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin \
                -buffer_name hold_pin_$pin_cells -net_name hold_pin_net_$pin_cells
            incr pin_cells
        }
        puts "hold_routed: $pin_cells delay cells ahead of endpoints that the repair left"
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
    }
    # Unchanged cells stay where they are; new ones keep two free sites on
    # each side and resized ones one (repair_routed.tcl).
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
            $inst ni $resized_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set names {}
    foreach inst $new_cells { lappend names [$inst getName] }
    if {[llength $names]} { set_placement_padding -instances [get_cells $names] -left 2 -right 2 }
    set names {}
    foreach inst $resized_cells { lappend names [$inst getName] }
    if {[llength $names]} { set_placement_padding -instances [get_cells $names] -left 1 -right 1 }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched [dict create]
    foreach inst [concat $new_cells $resized_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    puts "hold_routed: [llength $new_cells] delay cells, [llength $resized_cells] drivers sized, [dict size $touched] nets changed"
    global_connect
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    set round_args {}
    if {[info exists route_end_iteration]} { set round_args [list -droute_end_iter $route_end_iteration] }
    file delete -force $out_dir/route_drc.rpt
    detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 {*}$round_args
    # A route that leaves any violation, or no report, fails the stage.
    if {![file exists $out_dir/route_drc.rpt]} { error "no router report" }
    set file [open $out_dir/route_drc.rpt]
    set drc_count [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$drc_count} { error "detailed route left $drc_count violations" }
    if {![design_is_routed]} { error "unrouted nets remain" }
} else {
    puts [format "hold_routed: hold %.1f ps meets the margin of %d ps, nothing to repair" \
              $min_slack $last_hold_margin]
}
set changes [open $out_dir/changes.txt w]
puts $changes "added [llength $new_cells]"
puts $changes "resized [llength $resized_cells]"
close $changes
check_placement -verbose
write_db $out_dir/$design.odb

set ::env(IN_DB) [file normalize $out_dir/$design.odb]
extract_session $out_dir
report_state "after the last hold repair"
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
