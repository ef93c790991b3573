# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# Sourced after global placement. scan_chains (settings) maps each chain to
# the clock port of its flops: {0 core_clk 1 core_clk ...}.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Driver tracing
# ----------------------------------------------------------------------------
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return ""
}

# Clock port of a flop, through clock gates and buffers
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_driver $net] kind object
        if {$kind eq "port"} { return $object }
        if {$kind ne "pin"} { return "" }
        set gate [$object getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The flop that feeds D, through buffers and inverters
proc source_flop {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        lassign [net_driver $net] kind object
        if {$kind ne "pin"} { return "" }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Drivers of a net, and of their inputs while nothing else reads them
proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getBTerms]]} continue
            set readers 0
            foreach other [$input getITerms] {
                if {[$other isInputSignal]} { incr readers }
            }
            if {!$readers} {
                remove_drivers $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domain_flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    dict lappend domain_flops $clock $inst
    set feeder [source_flop $inst]
    if {$feeder ne "" && [clock_port $feeder] ne $clock} {
        lappend first_stages $inst
    }
}
puts "synchronizer first stages: [llength $first_stages]"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A serpentine over bands of rows keeps neighbours in a chain close.
set band [expr {int(5.4 * $dbu)}]
proc serpentine_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    return [list $row $along]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set buffer_master [$db findMaster $buffer_cell]
set report [open $out_dir/scan_chains.rpt w]
foreach clock [lsort -unique [dict values $scan_chains]] {
    set chains {}
    dict for {chain chain_clock} $scan_chains {
        if {$chain_clock eq $clock} { lappend chains $chain }
    }
    if {![dict exists $domain_flops $clock]} { error "no scan flops on $clock" }
    set keyed {}
    foreach inst [dict get $domain_flops $clock] {
        lappend keyed [list {*}[serpentine_key $inst $band] $inst]
    }
    # Sorted along the band first, then stably by band: sorted the other way
    # round, the order followed x alone, and each hop crossed the whole
    # height of the placed flops (the top's chains of runs/r21 held 700 mm
    # of scan wire, median hop 62.6 um, and 5,500 chains of repeaters).
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }

    set count [llength $chains]
    set total [llength $ordered]
    foreach chain $chains {
        set position [lsearch $chains $chain]
        set first [expr {$position * $total / $count}]
        set last  [expr {($position + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]

        # A chain never ends on a synchronizer's first stage
        set end [lindex $members end]
        if {$end in $first_stages} {
            for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
                if {[lindex $members $k] ni $first_stages} break
            }
            set swap [lindex $members $k]
            set members [lreplace $members $k $k $end]
            set members [lreplace $members end end $swap]
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
                $output connect $net
            }
        }

        # Output buffer on its own net to the port
        # The RTL ties each scan output low. The tie cells go, so that the
        # port's net keeps a single driver, the chain's output buffer.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
            $port connect $port_net
        }
        remove_drivers $port_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        # The buffer stands at the port, so that the long wire from the
        # chain's last flop is an inner net that repair can buffer; placed at
        # the flop, it drove the wire to the port itself, and scan_out[1]
        # read 410 ps of slew at sign-off (runs/r15).
        set pin_box [$port getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts $report "chain $chain $clock [llength $members]"
        foreach inst $members { puts $report "  [$inst getName]" }
        puts "scan chain $chain on $clock: [llength $members] flops"
    }
}
close $report
check_scan_hops $scan_chains [expr {2.0 * $band / $dbu}]
