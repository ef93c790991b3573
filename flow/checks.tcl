# ============================================================================
# checks.tcl  Stage checks that stop the flow
# ============================================================================

# Warnings are read back from the timer's report, since OpenSTA only warns.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error $message }
    return $text
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
proc read_constraints {sdc {mode flow}} {
    set ::sdc_mode $mode
    # REVISION=eco gives the ECO revision's limits (see the SDC)
    set ::sdc_revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
    set text [captured [list read_sdc $sdc]]
    set unmatched [regexp -all -line {not found} $text]
    if {$unmatched} { error "$sdc: $unmatched names match nothing" }
}

# check_setup passes over ports without a delay, so each port is asked too.
proc check_endpoints {} {
    set clock_ports {}
    foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property $clock sources]] }
    set free {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        sta::redirect_string_begin
        report_checks $side $port -unconstrained -format end
        if {[string match "*group unconstrained*" [sta::redirect_string_end]]} { lappend free $name }
    }
    if {[llength $free]} { error "[llength $free] ports without a delay: [lrange $free 0 9]" }

    set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}]
    if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
        error "$count unconstrained endpoints"
    }
    if {[regexp {There are (\d+) register/latch pins with no clock} $text -> count]} {
        error "$count register pins with no clock"
    }
    if {[regexp {There are (\d+) combinational loops} $text -> count]} {
        error "$count combinational loops"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed, inside the core, on the manufacturing grid and apart
# from every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} { error "illegal macros:\n  [join $faults "\n  "]" }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on a supply net, and each net passes the grid check.
# Before legalization the cells sit off their rails, so only the grid's own
# shapes are checked then.
proc check_supplies {{legal 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected: [lrange $faults 0 9]"
    }
    set floorplanning [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} { check_power_grid -net $net {*}$floorplanning }
    puts "supplies: connected"
}

# ----------------------------------------------------------------------------
# Cell count and area by flavour
# ----------------------------------------------------------------------------
# Appends a table to file and returns the SLVT share of the cells.
proc report_flavours {title file} {
    set count [dict create L 0 R 0 SL 0]
    set area  [dict create L 0.0 R 0.0 SL 0.0]
    set macros 0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $size}]
        } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr count $vt
            dict set area $vt [expr {[dict get $area $vt] + $size}]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $count]]
    set total_area [tcl::mathop::+ {*}[dict values $area]]
    set out [open $file a]
    puts $out "$title"
    puts $out [format "  %-8s %8s %7s %10s" flavour cells share area_um2]
    foreach vt {L R SL} {
        puts $out [format "  %-8s %8d %6.1f%% %10.1f" $vt [dict get $count $vt] \
            [expr {100.0 * [dict get $count $vt] / max($total, 1)}] [dict get $area $vt]]
    }
    puts $out [format "  %-8s %8d %7s %10.1f" total $total "" $total_area]
    puts $out [format "  %-8s %8d %7s %10.1f" macros $macros "" $macro_area]
    close $out
    puts "$title: $total cells, [format %.1f $total_area] um2"
    return [expr {double([dict get $count SL]) / max($total, 1)}]
}

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------
# Each chain is walked from its scan input, through buffers, flop by flop; the
# mean distance between neighbours must stay within a limit (um). A chain in a
# poor order costs long wires and repeaters on every hop.
proc scan_next_flop {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$name eq "SI"} { return [$iterm getInst] }
            if {$name eq "A" && [regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer_* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} { return "" }
        set net [[$buffer findITerm Y] getNet]
    }
    return ""
}

proc check_scan_hops {chains limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst 0.0
    foreach chain [dict keys $chains] {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { error "scan_in\[$chain\] not found" }
        set flop [scan_next_flop [$port getNet]]
        set count 0
        set length 0.0
        set longest 0.0
        set previous ""
        while {$flop ne "" && $count <= [llength [$block getInsts]]} {
            incr count
            if {$previous ne ""} {
                lassign [$previous getLocation] x0 y0
                lassign [$flop getLocation] x1 y1
                set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
                set length [expr {$length + $hop}]
                set longest [expr {max($longest, $hop)}]
            }
            set previous $flop
            set flop [scan_next_flop [[$flop findITerm QN] getNet]]
        }
        if {$count < 2} { error "scan chain $chain: $count flops traced" }
        set mean [expr {$length / ($count - 1)}]
        set worst [expr {max($worst, $mean)}]
        puts [format "scan chain %s: %d flops, %.0f um of hops, mean %.2f um, longest %.1f um" \
            $chain $count $length $mean $longest]
    }
    if {$worst > $limit} {
        error [format "scan chain order: mean hop %.2f um over %.2f um" $worst $limit]
    }
}
