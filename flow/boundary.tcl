# ============================================================================
# boundary.tcl  Clock insertion of a block's port registers
# ============================================================================

# Writes one line a clock and corner: clock, corner, the mean arrival of the
# registers behind the given ports less the arrival at the clock port's own
# loads (ps), and the count of those registers. The slow corner is read late
# and the fast one early, for the level above to balance its own boundary
# registers against. Needs clock.tcl.
proc write_insertion {file ports corners} {
    set insertion [open $file w]
    set port_registers [boundary_clock_pins [get_ports $ports]]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set port_loads {}
        foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $port_loads]} { error "clock port $name drives no pin" }
        set clock_pins {}
        foreach pin $port_registers {
            if {$name in [lmap found [get_property $pin clocks] { get_full_name $found }]} { lappend clock_pins $pin }
        }
        foreach corner $corners {
            set side [expr {$corner eq "fast" ? "min" : "max"}]
            set start [tcl::mathfunc::min {*}[lmap pin $port_loads { get_property $pin arrival_${side}_rise }]]
            puts $insertion [format "%s %s %.1f %d" $name $corner \
                [expr {[mean_arrival $clock_pins $side] - $start}] [llength $clock_pins]]
        }
    }
    close $insertion
}
