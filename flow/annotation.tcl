# ============================================================================
# annotation.tcl  Check that the session's timing has parasitics
# ============================================================================

# extract_parasitics writes its result into the database, not into the
# timer: the timing views of runs/r22 were written from the routed lane after
# extraction alone, and timed its wires without load, so that every
# clock-to-output arc of the slow view read some 150 ps short. A session that
# writes a view must first have most nets annotated: on the lane's tree-stage
# database of runs/r23, placement estimates left 715 of 61,941 nets (1.2%)
# without parasitics, and a session without parasitics leaves all of them.
proc check_annotation {{limit 0.10}} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "parasitic annotation: report not read: $text"
    }
    set drivers 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr drivers
    }
    if {$drivers == 0} { error "parasitic annotation: no signal nets" }
    set share [expr {double($unannotated) / $drivers}]
    puts [format "parasitic annotation: %d of %d nets without parasitics (%.1f%%)" \
              $unannotated $drivers [expr {100 * $share}]]
    if {$share > $limit} {
        error [format "parasitic annotation: %.1f%% of nets without parasitics, over %.0f%%" \
                   [expr {100 * $share}] [expr {100 * $limit}]]
    }
}
