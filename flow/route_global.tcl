# ============================================================================
# route_global.tcl  Global route of the repaired placement
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route of the repaired placement
# ----------------------------------------------------------------------------
# The tree's non-default rules (double spacing) are taken off first. Under
# congestion the router drops them itself, one net for each further 20 rounds,
# and the lane's tree has 146 such nets. Overflow left after 20 rounds is
# reported and left to the detailed router, so that a first pass reaches the
# layout and its sign-off. The congestion report lists each overflowing cell
# of the grid.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
puts "non-default rules taken off $dropped nets"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -congestion_iterations 20 -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out_dir/$design.odb
