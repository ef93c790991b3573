# ============================================================================
# eco.tcl  Repair on extracted parasitics of the routed block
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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin 10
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
repair_design -slew_margin $slew_margin -cap_margin 10

# Unchanged cells are locked through legalization, so that only new and
# resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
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
# net's wires come off too, and the route starts again.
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
        foreach {all inst_name pin_name} [regexp -all -inline -- {Pin (\S+)/([^/\s]+) does not have access point} $output] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            puts "eco: pin $inst_name/$pin_name without access point, wires of [$net getName] taken off"
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
        if {!$freed} { error "detailed route failed: $message" }
    }
    error "detailed route still failed after $round rounds"
}
if {$changed || [dict size $touched]} { route_with_retries $out_dir }
if {![design_is_routed]} { error "unrouted nets remain" }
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
