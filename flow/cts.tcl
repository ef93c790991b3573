# ============================================================================
# cts.tcl  Clock tree, early macro clocks and repair
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/settings_$design.tcl
set out_dir $::env(OUT_DIR)

load_design $::env(IN_DB)
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put SRAMs and blocks on one macro tree clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree afterwards at a chosen lead.
# A lead of "insertion" is the block's own clock insertion at the slow corner,
# as its final stage wrote it.
proc block_lead {clock} {
    set file $::env(BLOCK_INSERTION)
    if {![file exists $file]} { error "no block insertion file: $file" }
    foreach line [split [string trim [read [set channel [open $file]]]] \n] {
        lassign $line name corner value
        if {$name eq $clock && $corner eq "slow"} { close $channel; return $value }
    }
    error "$file gives no slow insertion of $clock"
}

set early_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {pattern pin lead} $early_clock_pins {
        if {![string match $pattern $master]} continue
        set iterm [$inst findITerm $pin]
        set clock [get_full_name [lindex [get_property [get_pins [$inst getName]/$pin] clocks] 0]]
        if {$lead eq "insertion"} { set lead [block_lead $pin] }
        lappend early_pins [list $iterm [[$iterm getNet] getName] $clock $lead]
        $iterm disconnect
    }
}
puts "macro clock pins off the tree: [llength $early_pins]"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrival references
# ----------------------------------------------------------------------------
# Drivers of a net and of every net below it through tree buffers, so that a
# pin never moves across a clock gate.
proc subtree_drivers {net} {
    set drivers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $drivers
}

# Each lead counts from the mean arrival at the registers that the pin's
# instance exchanges data with, or at every register of the clock for a pin
# with no such register (an SRAM behind its wrapper's registers).
proc pin_reference {iterm clock_name} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
        return [register_arrival $clock_name]
    }
    set data_pins {}
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_full_name $pin] ne "[$inst getName]/[[$iterm getMTerm] getName]"} { lappend data_pins $pin }
    }
    return [mean_arrival [boundary_clock_pins $data_pins]]
}

proc port_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Root delay for leads longer than the tree
# ----------------------------------------------------------------------------
# A block whose insertion exceeds the tree's own leaves its pin no net early
# enough. Buffers then go in at the root of the register tree until every
# such pin can hang on the clock port's net with room for its own branch.
proc shortfall {clock port_net allowance} {
    global early_pins
    set worst -1e30
    foreach entry $early_pins {
        lassign $entry iterm root_name clock_name lead
        if {$clock_name ne $clock || $root_name ne [$port_net getName]} continue
        set target [expr {[pin_reference $iterm $clock] - $lead}]
        set worst [expr {max($worst, $allowance - $target)}]
    }
    return $worst
}

set chain_heads [dict create]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port_net [[$block findBTerm $name] getNet]
    set loads [port_loads $port_net]
    set added 0
    while {$added < 40 && [shortfall $name $port_net $root_branch] > 0} {
        insert_buffer -buffer_cell $clock_delay_buffer -net [$port_net getName] -load_pins $loads \
            -buffer_name ${name}_root_delay_$added
        set loads [get_pins ${name}_root_delay_$added/A]
        estimate_parasitics -placement
        incr added
    }
    dict set chain_heads $name [list $port_net $loads $added]
    puts "root delay of $name: $added buffers"
}

# ----------------------------------------------------------------------------
# Macro clock pins back on the tree
# ----------------------------------------------------------------------------
# Each pin goes on the nearest tree net whose driver's slow-corner arrival is
# its lead ahead of its reference, or on the port's net when no net is early
# enough.
set port_pins {}
foreach entry $early_pins {
    lassign $entry iterm root_name clock_name lead
    set inst [$iterm getInst]
    set root_net [$block findNet $root_name]
    set target [expr {[pin_reference $iterm $clock_name] - $lead}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e30
    foreach driver [subtree_drivers $root_net] {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        # one picosecond a micron of wire, against the arrival error
        set cost [expr {abs($arrival + $distance - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $driver
        }
    }
    if {$target < $root_branch} {
        $iterm connect $root_net
        lappend port_pins $iterm
    } else {
        $iterm connect [$best getNet]
    }
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Pins on a port's net are trimmed against their measured arrival: the chain
# grows while they arrive more than 10 ps after their targets on average.
proc port_pin_excess {clock port_net} {
    global early_pins port_pins
    set sum 0.0
    set count 0
    foreach entry $early_pins {
        lassign $entry iterm root_name clock_name lead
        if {$clock_name ne $clock || $iterm ni $port_pins} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set target [expr {[pin_reference $iterm $clock] - $lead}]
        set sum [expr {$sum + [get_property $pin arrival_max_rise] - $target}]
        incr count
    }
    return [expr {$count ? $sum / $count : -1e30}]
}

dict for {name chain} $chain_heads {
    lassign $chain port_net loads added
    if {!$added} continue
    while {$added < 40 && [port_pin_excess $name $port_net] > 10} {
        set driver_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        insert_buffer -buffer_cell $clock_delay_buffer -net $driver_net -load_pins $loads \
            -buffer_name ${name}_root_delay_$added
        set loads [get_pins ${name}_root_delay_$added/A]
        estimate_parasitics -placement
        incr added
    }
    puts [format "root delay of %s: %d buffers, pins on its port net %.1f ps from their targets" \
        $name $added [port_pin_excess $name $port_net]]
}

set early_report {}
foreach entry $early_pins {
    lassign $entry iterm root_name clock_name lead
    set target [expr {[pin_reference $iterm $clock_name] - $lead}]
    lappend early_report [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $target]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair with the ECO's headroom
# ----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 20
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies
check_endpoints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $out_dir/clock.rpt w]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $report [format "%-10s mean register arrival %.1f ps (slow)" $name [register_arrival $name]]
}
foreach entry $early_report {
    lassign $entry inst pin_name net target
    set pin [get_pins $inst/$pin_name]
    puts $report [format "%-40s on %-30s arrival %.1f ps, target %.1f ps" $inst $net \
        [get_property $pin arrival_max_rise] $target]
}
close $report
report_clock_skew -digits 1 >> $out_dir/clock.rpt
report_clock_latency -digits 1 >> $out_dir/clock.rpt

set report $out_dir/timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
file delete $out_dir/flavours.rpt
set slvt [report_flavours "clock tree" $out_dir/flavours.rpt]
if {$slvt > $max_slvt_share} { error [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt}] [expr {100 * $max_slvt_share}]] }
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_image -resolution 0.1 $out_dir/$design.png
write_db $out_dir/$design.odb
