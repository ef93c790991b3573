# ============================================================================
# eco.tcl  Repair on extracted parasitics of the routed block
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock.tcl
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

# The routed database is extracted in a session of its own, which saves
# nothing: extract_parasitics rewrites the routed wires of the database it
# runs on (runs/r17).
proc extract {out_dir} {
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
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
extract $out_dir
report_state "routed"
# Nets that the repair makes or changes lose their extracted parasitics.
# With no estimate source set, the repair timed them on wire load models,
# which this kit leaves without wires (EST-0027): in runs/r20 the lane's
# repair ended at +16.0 ps setup on its estimates and at -28.1 ps once
# rerouted and extracted. Changed nets are estimated from placement, while
# the others keep their extracted parasitics.
est::set_parasitics_src placement

# Each instance's place and master, and each net's pins, before the repair
proc instance_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [instance_state $inst] }
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Clock tree on extracted parasitics
# ----------------------------------------------------------------------------
# The tree stage balances the gated branches on placement estimates. Routed
# and extracted, the top of runs/r20 had its gates -22 to +143 ps from their
# free registers (at the tree stage: -25 to +37 ps): the clock port net's
# repeaters, BUFx3 and BUFx4f from the placement repair, drove up to 21 gate
# branches with 297 ps of slew at SS, and the first delay buffer of each
# branch took 157 ps in place of about 30. That left setup -130.4 ps on the
# configuration gates' enables, hold -118.8 ps into u_broadcast.sum_data and
# the port skew at 99.8 ps.
#
# First the tree's repeaters whose loads see more than clock_slew_target at
# SS become the tree's root cell; delay buffers keep their size, as their
# delay is the balance. Then each gate whose registers arrive late sheds the
# delay buffers ahead of it, counted on the measured delay of each, while
# that leaves it later than half a buffer's delay; each gate that is then
# early gets delay buffers. On the scratch database of runs/r20 the
# resizing alone took setup from -178.1 to -127.1 ps and hold from -118.8 to
# -73.7 ps on the ECO's own extraction, and the shedding took setup to
# -71.6 ps.
set clock_slew_target 60.0
set resized 0
foreach driver [clock_tree_drivers] {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [regexp {^(gate_delay|pin_delay|.*root_delay)} [$inst getName]]} continue
    if {$master eq $clock_root_buffer} continue
    set slew [net_load_slew [$driver getNet]]
    if {$slew <= $clock_slew_target} continue
    puts [format "eco: clock repeater %s %s to %s, load slew %.1f ps" [$inst getName] $master $clock_root_buffer $slew]
    replace_cell [$inst getName] $clock_root_buffer
    incr resized
}
# Then every tree driver whose loads still see more than the plan's ECO slew
# target is split (clock_split.tcl).
lassign [split_clock_nets 90.0] split_resized twins repeaters
puts "eco: clock nets split: $split_resized delay buffers resized, $twins twins, $repeaters repeaters"

# The delay buffers that stand directly ahead of a gate, nearest first, each
# with the arrival at its input.
proc gate_chain {gate} {
    set iterm [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || [llength [$net getITerms]] != 2} break
        set buffer [$driver getInst]
        if {![string match gate_delay_* [$buffer getName]]} break
        set input ""
        foreach candidate [$buffer getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
        }
        if {$input eq ""} break
        lappend chain [list $buffer [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]]
        set net [$input getNet]
    }
    return $chain
}

# Takes the given number of delay buffers from directly ahead of a gate.
proc unchain {gate count} {
    set iterm [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
    set net [$iterm getNet]
    set nets {}
    set buffers {}
    for {set k 0} {$k < $count} {incr k} {
        lappend nets $net
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] } }
        lappend buffers $buffer
        foreach candidate [$buffer getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set net [$candidate getNet] }
        }
    }
    $iterm disconnect
    foreach buffer $buffers { odb::dbInst_destroy $buffer }
    foreach old $nets { odb::dbNet_destroy $old }
    $iterm connect $net
    est::estimate_parasitic_net [get_nets [$net getName]]
}

# Sheds as many of those buffers as the lag allows; returns their count.
proc shed_chain {gate lag} {
    set clk_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set previous 0.0
    set count 0
    foreach entry [gate_chain $gate] {
        set cumulative [expr {$clk_arrival - [lindex $entry 1]}]
        if {$lag < $cumulative - ($cumulative - $previous) / 2.0} break
        set previous $cumulative
        incr count
    }
    if {$count} { unchain $gate $count }
    return $count
}

proc gate_lags {groups} {
    set means [free_means $groups]
    set lags [dict create]
    dict for {gate pins} $groups {
        if {$gate eq ""} continue
        set clock [gate_clock $gate]
        if {![dict exists $means $clock]} continue
        dict set lags $gate [expr {[mean_arrival $pins] - [dict get $means $clock]}]
    }
    return $lags
}

proc lag_range {lags} {
    set values [dict values $lags]
    if {![llength $values]} { return "no gates" }
    format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set gate_tolerance 8.0
set groups [gate_groups]
set shed 0
set added 0
if {[dict exists $groups ""]} {
    set lags [gate_lags $groups]
    puts "eco: gates [lag_range $lags] from their free registers, routed"
    dict for {gate lag} $lags {
        if {$lag > $gate_tolerance} { incr shed [shed_chain $gate $lag] }
    }
    set lags [gate_lags $groups]
    puts "eco: gates [lag_range $lags] after $resized repeaters resized and $shed delay buffers shed"
    # An early gate gets delay buffers one at a time, each measured, while
    # it stays earlier than half the last one's delay; a buffer that leaves
    # the gate further from its reference than before comes off again.
    set means [free_means $groups]
    set delay_count 0
    dict for {gate lag} $lags {
        if {$lag >= -$gate_tolerance} continue
        set reference [dict get $means [gate_clock $gate]]
        set pins [dict get $groups $gate]
        for {set k 0} {$k < 8} {incr k} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $gate/CLK] \
                -buffer_name gate_delay_eco_$delay_count -net_name gate_delay_eco_net_$delay_count
            incr delay_count
            set now [expr {[mean_arrival $pins] - $reference}]
            if {abs($now) > abs($lag)} {
                unchain $gate 1
                break
            }
            incr added
            set step [expr {$now - $lag}]
            set lag $now
            if {$lag >= -max($gate_tolerance, $step / 2.0)} break
        }
    }
    set lags [gate_lags $groups]
    puts [format "eco: gates %s after %d delay buffers added" [lag_range $lags] $added]
    dict for {gate lag} $lags {
        if {abs($lag) > 2 * $gate_tolerance} { puts [format "eco: gate %s %+.1f ps from its free registers" $gate $lag] }
    }
}
report_state "after the clock tree's repair"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental -allow_congestion
# The ECO repairs slew only on nets near or over the sign-off limit of
# 120 ps: 5% under it (114 ps), to cover the gap between the stage's
# estimates and the sign-off extraction. The plan's margin of 90 ps is the
# base repair's (repair_global.tcl). With it, the top's ECO of runs/r25 put
# 369 buffers on 315 nets that were already under the limit, moved many more
# cells to make room, and its route did not converge in the channels that
# carry the lanes' buses (69 violations from round 5 to round 64).
set eco_slew_margin 5
set eco_slew_target [expr {120.0 * (100 - $eco_slew_margin) / 100.0}]
repair_design -slew_margin $eco_slew_margin -cap_margin 10
# Setup is repaired with 15 ps over the level's margin: in runs/r19 the
# lane's repair ended at +1.8 ps on its estimates, and the changed nets,
# rerouted and extracted, left -16.3 ps on the same endpoints.
set eco_setup_margin [expr {$setup_margin + 15}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 85
# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
# general ban on *xp* cells bars elsewhere. With buffers alone, hold repair
# built chains of three to four BUFx2 on every lane input bit next to its
# pin, and 942 of them crowded one corner until global route overflowed
# there (runs/r10).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Hold repair keeps the same setup headroom: in runs/r20 the lane's hold
# repair put a delay cell (HB4xp67, 151.5 ps when routed) ahead of the whole
# fanout of the input cor_ready, which left -30.6 ps of setup there.
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -max_utilization 85 -max_buffer_percent 10
# Delay cells drive weakly: in runs/r20 the lane's hold cells left 8 pins
# over the slew limit (up to 175.3 ps at SS on wire26911/A). The slew repair
# runs once more over the new cells.
repair_design -slew_margin $eco_slew_margin -cap_margin 10
# A delay cell's own output slew stays over the limit on a long wire, and
# the slew repair cannot buffer it: in runs/r21 the lane's hold27106
# (HB4xp67) drove 15 um to a scan input at 139.2 ps after the ECO, the one
# pin left over the limit. Such a cell moves next to its loads, so that its
# driver, a logic cell, drives the wire.
# The target is the ECO's slew target above.
set slew_target $eco_slew_target
set delay_cells_moved 0
foreach inst [$block getInsts] {
    if {![string match HB*xp67_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [net_load_slew $net] <= $slew_target} continue
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {![llength $loads] || [llength $loads] > 4} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set box [$inst getBBox]
    set x [expr {int($sum_x / [llength $loads] - [$box getDX] / 2.0)}]
    set y [expr {int($sum_y / [llength $loads] - [$box getDY] / 2.0)}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 3 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
        }
    }
    incr delay_cells_moved
}
puts "eco: delay cells moved next to their loads: $delay_cells_moved"

# Unchanged cells are locked through legalization, so that only new,
# resized and moved cells move.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
# New cells keep one site free on each side. Placed against the routed
# cells, they took the access of a neighbour's pin (DRT-1231 on an SI pin
# in the lane's ECO of runs/r26, and on D pins of u_broadcast's registers in
# every ECO of the top) and left short circuits on M2 that 35 further rounds
# did not clear (the lane's 34 violations of runs/r26).
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend new_cells [$inst getName]
    }
}
if {[llength $new_cells]} { set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1 }
puts "eco: [llength $new_cells] new cells placed with one site of padding on each side"
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

# Nets whose pins changed (a buffer put in or taken out, pins swapped) or
# whose cells are new, resized, moved or turned are counted for the report.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets changed"
global_connect

# Only the changed nets lose their wires, and the incremental global route
# gives them guides. Earlier versions of this stage extracted the database in
# the same session first, and the detailed router then met wires that the
# extraction had rewritten: it crashed twice, and a full reroute did not
# converge (runs/r14).
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion

# The detailed router can stop on a pin that has lost its access point next
# to a new cell (DRT-1231), on a net that the repair did not touch. That
# net's wires come off too, inside an incremental global route that gives it
# guides again, and the route starts again. Taken off outside one, the net
# had no guides: both retries of runs/r21 stalled (788 and 476 violations)
# and the top's left the net unrouted.
# The route keeps the level's round cap of the detailed route stage.
proc route_with_retries {out_dir} {
    global block route_end_iteration
    set round_args {}
    if {[info exists route_end_iteration]} { set round_args [list -droute_end_iter $route_end_iteration] }
    for {set round 0} {$round < 8} {incr round} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$round_args
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} return
        set freed 0
        global_route -start_incremental -allow_congestion
        foreach {all inst_name pin_name} [regexp -all -inline -- {Pin (\S+)/([^/\s]+) does not have access point} $output] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            puts "eco: pin $inst_name/$pin_name without access point, wires of [$net getName] taken off"
            odb::dbWire_destroy [$net getWire]
            # The pin is connected again, so that the incremental global
            # route counts the net as changed
            $iterm disconnect
            $iterm connect $net
            incr freed
        }
        global_route -end_incremental -allow_congestion
        if {!$freed} { error "detailed route failed: $message" }
    }
    error "detailed route still failed after $round rounds"
}
file delete -force $out_dir/route_drc.rpt
set routed_now [expr {$changed || [dict size $touched]}]
if {$routed_now} { route_with_retries $out_dir }
if {![design_is_routed]} { error "unrouted nets remain" }
# A route that ends with violations fails the stage: the router stops at its
# round cap with them left (the lane's retry of runs/r26 ended at 34).
proc route_violations {report} {
    if {![file exists $report]} { error "no router report $report" }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
if {$routed_now} {
    set drc_count [route_violations $out_dir/route_drc.rpt]
    if {$drc_count} { error "detailed route left $drc_count violations" }
}
check_placement -verbose
write_db $out_dir/$design.odb

# Reports on the saved database, extracted in its own session
set ::env(IN_DB) [file normalize $out_dir/$design.odb]
extract $out_dir
report_state "after the ECO"
set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
