# ============================================================================
# repair_routed.tcl  Repair on extracted parasitics of a routed level
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]

load_design $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The ECO revision starts from the base revision's final database, whose
# fill comes out here and goes in again at its final stage.
set revision $::sdc_revision
if {$revision eq "eco"} { remove_fillers }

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
# Slew, setup and hold
# ----------------------------------------------------------------------------
# The clock tree is left as the tree stage built it: only signal nets and
# data cells are changed here, and setup, hold and slew are those of the
# revision's SDC (base: 5 ps of hold uncertainty and 120 ps; ECO revision:
# 10 ps and 90 ps). Slew is repaired to 5% under the limit, to cover the gap
# between the stage's estimates and the sign-off extraction.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental -allow_congestion
set routed_slew_margin 5

# The resizer builds a buffered net from the incremental global route, which
# misses pins of a net that the repair has already changed (RSZ-0074 on the
# lane's net15560 after its hold buffers, runs/r27). The slew repair then
# runs again on placement estimates of every net.
proc repair_slew {} {
    global routed_slew_margin
    if {[catch {repair_design -slew_margin $routed_slew_margin -cap_margin 10} message]} {
        puts "repair: slew repair stopped ($message), again on placement estimates"
        estimate_parasitics -placement
        repair_design -slew_margin $routed_slew_margin -cap_margin 10
    }
}
if {[sta::max_slew_violation_count] > 0} { repair_slew }

# Setup is repaired with 15 ps over the level's margin: in runs/r19 the
# lane's repair ended at +1.8 ps on its estimates, and the changed nets,
# rerouted and extracted, left -16.3 ps on the same endpoints. The ECO
# revision keeps the same 15 ps: with 5 ps, the lane's ECO revision of
# runs/r29 left its hold cells on res_data inputs at -7.4 ps of setup once
# routed (res_data[30] to u_res_port.out_data[30]/D, 8 endpoints).
# Setup is repaired by sizing, pin swaps and Vt swaps alone: the moves that
# add, remove or clone cells read the incremental global routes, which reach
# only some pins of a net on the routed database (RSZ-0074 on the lane's
# _01342_ and net15218 in runs/r27).
set routed_setup_margin [expr {$setup_margin + 15}]
# Each repair runs only where the extracted database misses, since every
# changed cell is routed again.
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 -max_utilization 85 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
}

# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
# general ban on *xp* cells bars elsewhere. With buffers alone, hold repair
# built chains of three to four BUFx2 on every lane input bit next to its
# pin, and 942 of them crowded one corner until global route overflowed
# there (runs/r10). It keeps the setup headroom: in runs/r20 the lane's hold
# repair put a delay cell (HB4xp67, 151.5 ps when routed) ahead of the whole
# fanout of the input cor_ready, which left -30.6 ps of setup there. The ECO
# revision may change at most 3% of the instances, so its hold buffers are
# held to 2%.
#
# The ECO revision frees only HB1xp67 and HB2xp67. Its hold steps are small,
# since the base revision meets 5 ps of uncertainty and the ECO adds 5 ps,
# but in the lane's ECO revision of runs/r29 the repair put an HB4xp67 ahead
# of the HB4xp67 already on res_data[30]: 41 ps more at FF, where sign-off
# read 13 ps of hold slack before it, and 117 ps more at SS, with the older
# cell now 12 ps slower behind it, which left setup at -4.7 ps.
if {$revision eq "eco"} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
} else {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}
set routed_hold_margin 5
set hold_buffer_percent [expr {$revision eq "eco" ? 2 : 10}]
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin -max_utilization 85 \
    -max_buffer_percent $hold_buffer_percent

# Delay cells drive weakly: in runs/r20 the lane's hold cells left 8 pins
# over the slew limit (up to 175.3 ps at SS on wire26911/A). The slew repair
# runs once more over the new cells.
if {[sta::max_slew_violation_count] > 0} { repair_slew }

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
# New cells keep two sites free on each side, and resized ones one. Placed
# against the routed cells, they took the access of a neighbour's pin
# (DRT-1231 on an SI pin in the lane's ECO of runs/r26, on D pins of
# u_broadcast's registers in every ECO of the top, and with one site of
# padding on u_sova.u_best_state.snapshot[4][1] D in runs/r27), and the
# router's retry, a whole reroute, then stalled at 29 to 34 violations.
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells [$inst getName]
    } elseif {[lindex [dict get $before [$inst getName]] 2] ne [[$inst getMaster] getName]} {
        lappend resized_cells [$inst getName]
    }
}
if {[llength $new_cells]} { set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2 }
if {[llength $resized_cells]} { set_placement_padding -instances [get_cells $resized_cells] -left 1 -right 1 }
puts "repair: [llength $new_cells] new cells placed with two sites of padding, [llength $resized_cells] resized with one"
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
set removed 0
dict for {name state} $before { if {[$block findInst $name] eq "NULL"} { incr removed } }
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr instances }
}
set changes [open $out_dir/changes.txt w]
puts $changes "changed $changed"
puts $changes "removed $removed"
puts $changes "instances $instances"
close $changes
puts "repair: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets changed, $instances instances"

# The ECO revision may change at most 3% of the level's instances.
set eco_share 0.03
if {$revision eq "eco" && $changed + $removed > $eco_share * $instances} {
    error "the ECO changes [expr {$changed + $removed}] cells, over 3% of $instances instances"
}
global_connect

# Only the changed nets lose their wires, and the incremental global route
# gives them guides. Earlier versions of this stage extracted the database in
# the same session first, and the detailed router then met wires that the
# extraction had rewritten: it crashed twice, and a full reroute did not
# converge (runs/r14).
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Nets that the input database's own route left with violations, listed in
# the route report beside it, are routed again with them (see
# reroute_violating_nets below).
set input_report [file join [file dirname $::env(IN_DB)] route_drc.rpt]
if {[file exists $input_report]} {
    set file [open $input_report]
    set text [read $file]
    close $file
    foreach item [lsort -unique [regexp -all -inline -- {net:\S+} $text]] {
        set net [$block findNet [string range $item 4 end]]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        puts "repair: wires of [$net getName] taken off, since the input's route left violations on it"
        odb::dbWire_destroy [$net getWire]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        set routed_input_violations 1
    }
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
            puts "repair: pin $inst_name/$pin_name without access point, wires of [$net getName] taken off"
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
set routed_now [expr {$changed || [dict size $touched] || [info exists routed_input_violations]}]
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
# Nets that a route leaves with violations have their wires taken off inside
# an incremental global route and are routed again, up to twice: in the top
# of runs/r30 the detailed route stage left four violations on net37942, a
# repair wire across u_lane2 that the router took 67 um east to the lane's
# edge and down onto its M6 obstruction, and the routed repair's route kept
# them for 60 rounds.
proc reroute_violating_nets {out_dir} {
    global block
    set file [open $out_dir/route_drc.rpt]
    set text [read $file]
    close $file
    set names [lsort -unique [regexp -all -inline -- {net:\S+} $text]]
    global_route -start_incremental -allow_congestion
    set freed 0
    foreach item $names {
        set net [$block findNet [string range $item 4 end]]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        puts "repair: wires of [$net getName] taken off after the route left violations on it"
        odb::dbWire_destroy [$net getWire]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr freed
    }
    global_route -end_incremental -allow_congestion
    return $freed
}
if {$routed_now} {
    set drc_count [route_violations $out_dir/route_drc.rpt]
    for {set again 0} {$drc_count && $again < 2} {incr again} {
        if {![reroute_violating_nets $out_dir]} break
        route_with_retries $out_dir
        set drc_count [route_violations $out_dir/route_drc.rpt]
    }
    if {$drc_count} { error "detailed route left $drc_count violations" }
}
check_placement -verbose
write_db $out_dir/$design.odb

# Reports on the saved database, extracted in its own session
set ::env(IN_DB) [file normalize $out_dir/$design.odb]
extract $out_dir
report_state "after the repair"
set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
