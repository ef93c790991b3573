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
# given ports, through logic but no register.
proc boundary_clock_pins {ports} {
    set inputs  {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set cells {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[catch {get_cells -of_objects $pin} cell]} continue
            lappend cells [get_full_name $cell]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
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

# The same for the data pins of a block instance, traced in the database
# through buffers and logic, since the timer's fan-in search stops on the
# block's timing model.
proc block_clock_pins {block_inst} {
    set registers {}
    foreach iterm [$block_inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set upstream [$iterm isInputSignal]
        set pending [list [$iterm getNet]]
        set seen {}
        while {[llength $pending] && [llength $seen] < 64} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || $net in $seen} continue
            lappend seen $net
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {$upstream ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                    lappend registers [$inst getName]
                    continue
                }
                foreach next [$inst getITerms] {
                    if {$upstream ? [$next isInputSignal] : [$next isOutputSignal]} { lappend pending [$next getNet] }
                }
            }
        }
    }
    set clock_pins {}
    foreach name [lsort -unique $registers] { lappend clock_pins {*}[get_pins -quiet $name/CLK] }
    return $clock_pins
}

proc mean_arrival {clock_pins {side max}} {
    if {![llength $clock_pins]} { error "no register clock pins to measure" }
    set sum 0.0
    foreach pin $clock_pins { set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}] }
    return [expr {$sum / [llength $clock_pins]}]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The clock gate that drives a clock pin through tree buffers, or none.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
        set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return ""
}

proc gate_groups {} {
    set groups [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict lappend groups [clock_gate_of $pin] $pin
    }
    return $groups
}

# Mean arrival at the free registers of each clock, the reference of that
# clock's gated branches.
proc free_means {groups} {
    set sums [dict create]
    foreach pin [dict get $groups ""] {
        foreach clock [get_property $pin clocks] {
            dict lappend sums [get_full_name $clock] [get_property $pin arrival_max_rise]
        }
    }
    set means [dict create]
    dict for {clock values} $sums {
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc gate_clock {gate} {
    get_full_name [lindex [get_property [get_pins $gate/CLK] clocks] 0]
}

