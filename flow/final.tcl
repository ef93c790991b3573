# ============================================================================
# final.tcl  Fill, final database, netlist and DEF
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/boundary.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The placer fills each gap with cells of its neighbours' flavour, so every
# flavour's fill is offered (with only the first, it stopped on DPL-0050).
set fill_cells {}
foreach vt $vt_list {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
if {![design_is_routed]} { error "unrouted nets remain" }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Written before extraction: extract_parasitics rewrites the routed wires in
# the session's database (one net went from 98 wire entries to 16), and a
# database written after it carried 15,293 M2 minimum-area markers, shorts
# and non-rectangular shapes that the router had not left (runs/r17).
save_image -resolution 0.05 $out_dir/$design.png
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/final.spef }

set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 > $out_dir/clock.rpt
report_clock_latency -digits 1 >> $out_dir/clock.rpt

# Insertion from each clock port to the mean of the port registers, late at
# the slow corner and early at the fast one, for the level above to balance
# its own boundary registers against
write_insertion $out_dir/insertion.txt $boundary_ports {slow fast}
file delete $out_dir/flavours.rpt
report_flavours "final" $out_dir/flavours.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

