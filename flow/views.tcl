# ============================================================================
# views.tcl  Abstract and timing view of a block
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/annotation.tcl
set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The model mode leaves out input drivers, which the timing
# model would otherwise count into every arc.
load_design $::env(IN_DB) $corner
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_constraints $::env(SDC) model
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# Extraction fills the database, not the timer: its SPEF is read back, as in
# the final stage. Without it, the views of runs/r22 timed the routed lane's
# wires without load and gave every clock-to-output arc some 150 ps short.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${design}_$corner.spef
    read_spef $out_dir/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? {extracted} : {estimated at placement}}]"
check_annotation

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the finished block occupies is marked occupied, so that
# the abstract is the same whether the block is placed or routed: the routing
# layers M1 to M6, their vias V1 to V5, and all three threshold flavours'
# implants, which fill cells of every flavour cover. The top's layout keeps
# the abstract it was placed with, and the placed lane's abstract differed
# from the final one on the implant and via layers (sign-off macros, runs/r17).
# The obstruction covers the whole die, not the core: the block's router uses
# the margin between core and die, so the routed block's bloated abstract
# reached 0.031 to 72.221 um against the placed one's 0.517 to 71.843 um, and
# the top's router put two wires against the lane's own in that margin
# (sign-off macros and lvs, runs/r19).
if {$corner eq "slow"} {
    set core [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 LVTN LVTP RVTN RVTP SLVTN SLVTP} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
