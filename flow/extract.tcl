# ============================================================================
# extract.tcl  Parasitics of a routed database, in a session of its own
# ============================================================================
# extract_parasitics rewrites the routed wires of the session's database
# (runs/r17), so a stage that goes on to change and save the database takes
# its parasitics from this session, which saves nothing but the SPEF.

source [file dirname [info script]]/common.tcl
load_design $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
