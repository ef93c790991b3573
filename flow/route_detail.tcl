# ============================================================================
# route_detail.tcl  Detailed route
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
if {![grt::have_routes]} { error "no global routes in $::env(IN_DB)" }

set_routing_layers -signal $signal_layers -clock $clock_layers
set round_args {}
if {[info exists route_end_iteration]} { set round_args [list -droute_end_iter $route_end_iteration] }
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$round_args

check_antennas -report_file $out_dir/antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $out_dir/$design.odb
