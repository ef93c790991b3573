# ============================================================================
# place_detail.tcl  Repair, legalization and placed timing
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------
# Slew is repaired to 90 ps, under the 120 ps limit, so that later stages
# start with headroom.
# Every data input drives one buffer at its pin: five lane inputs (valids and
# readies) met logic directly, which sign-off's electrical check fails
# (runs/r15), and a ready's fanout to 160 registers then hung on the port.
buffer_ports -inputs
# A level that sets buffer_outputs gives each output port a buffer at its pin
# too, so that a wire from a distant driver becomes an inner net that repair
# can split: the top's chip_tready and sig_ready were driven across the lane
# column from the hub, at 606 and 328 ps of slew at sign-off (runs/r22).
if {[info exists buffer_outputs] && $buffer_outputs} {
    buffer_ports -outputs
}
# Each tied input gets a tie cell of its own beside it: one tie cell held 32
# write-data pins of the lane's decision SRAM low, at 299 ps of slew at
# sign-off (runs/r19).
foreach cell [list $tie_cell_lo $tie_cell_hi] {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/*] 0]
}
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The half-density bands at the SRAM pins have served global placement. The
# legalizer would take them as hard and evict the taps beneath them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies
check_endpoints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -corner slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
file delete $out_dir/flavours.rpt
set slvt [report_flavours "placed design" $out_dir/flavours.rpt]
if {$slvt > $max_slvt_share} { error [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt}] [expr {100 * $max_slvt_share}]] }
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1

save_image -resolution 0.1 $out_dir/$design.png
write_db $out_dir/$design.odb
