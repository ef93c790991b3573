# ============================================================================
# repair_global.tcl  Repair on global-route parasitics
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

# ----------------------------------------------------------------------------
# Global route of the tree database
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
# A level whose settings set repair_route_relaxed takes the tree's
# non-default rules off before this route, as the route stage does, and
# leaves overflow after 20 rounds to that stage. On the top the router
# otherwise ran 50 rounds without clearing its overflow, dropped one rule and
# began 50 more (runs/r15).
set route_options {}
if {[info exists repair_route_relaxed] && $repair_route_relaxed} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    set route_options {-allow_congestion -congestion_iterations 20}
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is left to the routed repair on extracted parasitics: hold repair here
# made no progress in 20 minutes on the lane. The repaired placement is routed
# again in a session of its own (route_global.tcl). Routed again in this
# session, after the repairs, with or without incremental mode, the lane's
# route did not converge in three times 50 rounds, and a second whole route
# of the unchanged tree database in one session ended the program.
# A level whose settings clear repair_global_setup leaves setup to the tree
# stage's repair on placement parasitics: on the top, setup repair on
# global-route parasitics had not ended its first pass after an hour (runs/r16).
# Setup is repaired with 10 ps over the level's margin, so that the routed
# database needs no resizing: the lane of runs/r27 read -1.7 ps once routed
# and extracted after 0.1 ps here, and the routed repair's resized cells then
# lost a pin's access (DRT-1231).
repair_design -slew_margin $slew_margin -cap_margin 10
if {![info exists repair_global_setup] || $repair_global_setup} {
    repair_timing -setup -setup_margin [expr {$setup_margin + 10}] -repair_tns 100 -max_utilization 80
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_tns -digits 1
report_worst_slack -max -digits 1

write_db $out_dir/$design.odb
