# ============================================================================
# views.tcl  Abstract and timing view of a placed block
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The model mode leaves out input drivers, which the timing
# model would otherwise count into every arc.
load_design $::env(IN_DB) $corner
read_constraints $::env(SDC) model
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
