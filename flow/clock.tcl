# ============================================================================
# clock.tcl  Clock arrival measures
# ============================================================================
# Mean arrival of a clock at the registers' clock pins, late (max, which the
# slow corner sets) or early (min, set by the fast corner).
proc register_arrival {clock_name {side max}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
        incr count
    }
    return [expr {$sum / max($count, 1)}]
}

# Clock pins of the registers that take data from, or give data to, the
# given ports or block pins, through logic but no register.
proc boundary_clock_pins {pins} {
    set inputs  [get_pins -quiet $pins -filter "direction == output"]
    set inputs  [concat $inputs [get_ports -quiet $pins -filter "direction == input"]]
    set outputs [get_pins -quiet $pins -filter "direction == input"]
    set outputs [concat $outputs [get_ports -quiet $pins -filter "direction == output"]]
    set cells {}
    if {[llength $inputs]} {
        foreach pin [all_fanout -from $inputs -endpoints_only -flat] {
            if {[catch {get_cells -of_objects $pin} cell]} continue
            lappend cells [get_full_name $cell]
        }
    }
    if {[llength $outputs]} {
        foreach pin [all_fanin -to $outputs -startpoints_only -flat] {
            if {[catch {get_cells -of_objects $pin} cell]} continue
            lappend cells [get_full_name $cell]
        }
    }
    set clock_pins {}
    foreach cell [lsort -unique $cells] {
        if {![string match *_ASAP7_* [get_property [get_cells $cell] ref_name]]} continue
        lappend clock_pins {*}[get_pins -quiet $cell/CLK]
    }
    return $clock_pins
}

proc mean_arrival {clock_pins {side max}} {
    if {![llength $clock_pins]} { error "no register clock pins to measure" }
    set sum 0.0
    foreach pin $clock_pins { set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}] }
    return [expr {$sum / [llength $clock_pins]}]
}
