# ============================================================================
# eco.tcl  Repair on extracted parasitics of the routed block
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {out_dir} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/extracted.spef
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

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
# general ban on *xp* cells bars elsewhere. With buffers alone, hold repair
# built chains of three to four BUFx2 on every lane input bit next to its
# pin, and 942 of them crowded one corner until global route overflowed
# there (runs/r10).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_utilization 85 -max_buffer_percent 10

# New, moved and resized cells lose the wires of their nets, which are then
# routed again. Unchanged cells are locked through legalization. The repair
# runs outside an incremental global route, so guides are made afresh for
# every net and the router keeps the wires it still has.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_connect

if {$changed} {
    global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -congestion_iterations 20
    # The detailed router can stop on a pin of an untouched net that it finds
    # no access to (DRT-1231). The nets' wires are then all taken off and
    # routed again along the guides just made.
    if {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1} message]} {
        puts "eco: detailed route stopped ($message); every signal net is routed again"
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
    }
}
if {![design_is_routed]} { error "unrouted nets remain" }
check_placement -verbose

extract $out_dir
report_state "after the ECO"
set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $out_dir/$design.odb
