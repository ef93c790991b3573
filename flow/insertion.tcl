# ============================================================================
# insertion.tcl  Port-register insertion of a block, one corner
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/boundary.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)

# One corner a session, as for the timing views, from extracted parasitics
# when the block is routed and from placement estimates when it is not
load_design $::env(IN_DB) $corner
if {![llength [get_cells -quiet -hierarchical clkbuf*]]} { error "insertion wants a built clock tree" }
set ::clock_tree_built 1
read_constraints $::env(SDC) model
set_propagated_clock [all_clocks]
if {[design_is_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_insertion $out_dir/insertion_$corner.txt $boundary_ports $corner
