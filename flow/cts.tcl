# ============================================================================
# cts.tcl  Clock tree, early macro clocks and repair
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/clock_split.tcl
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

# The tree builder places the leaf buffers of a gated clock's H-tree at the
# tree's tap points, which can lie far from the registers that the leaf
# drives. In runs/r19 such leaves stood 40 to 65 um from their registers, in
# the lane (u_sova.u_traceback.competitor_clock, u_sig_port.data_clock) and
# at the top (u_llr_interface.apr_clock), and their wires gave the registers
# a clock slew of 80.7 and 207.8 ps at TT against 60 ps. A leaf buffer, one
# that drives no other tree buffer, moves to the centre of its loads when it
# stands more than leaf_distance from it; the legalization below finds it a
# site, and the gated branches are balanced after the move.
set leaf_distance 15.0
proc tree_buffer_loads {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
    }
    return $loads
}
set leaves_moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set loads [tree_buffer_loads $inst]
    if {![llength $loads]} continue
    set leaf 1
    foreach iterm $loads {
        if {[string match clkbuf_* [[$iterm getInst] getName]]} { set leaf 0; break }
    }
    if {!$leaf} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set box [$inst getBBox]
    set inst_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set inst_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {(abs($centre_x - $inst_x) + abs($centre_y - $inst_y)) / double($dbu) <= $leaf_distance} continue
    $inst setLocation [expr {int($centre_x - [$box getDX] / 2.0)}] [expr {int($centre_y - [$box getDY] / 2.0)}]
    incr leaves_moved
}
puts "leaf buffers moved to the centre of their loads: $leaves_moved"
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------------
# Tree nets whose loads see more than 45 ps at SS on placement estimates are
# split here, since routing adds to the estimate. In the routed lane of
# runs/r26, the leaf net clknet_3_7__leaf_u_sig_port.data_clock (BUFx12f,
# 7 port registers along the edge) reached 85.3 ps at SS and 77.9 ps at TT
# against the clock limit of 60 ps. The routed database's clock tree is frozen,
# and the gated branches are balanced after the split. A driver that keeps a
# far load after one split is split again, and a net that a twin loads is
# measured again in the next pass, up to eight passes
# (clkbuf_3_7__f_u_sig_port.data_clock, 82.3 ps, kept 77.3 ps).
set clock_split_slew 45.0
estimate_parasitics -placement
for {set pass 0} {$pass < 8} {incr pass} {
    lassign [split_clock_nets $clock_split_slew clock_split$pass] split_resized twins repeaters
    estimate_parasitics -placement
    puts "clock nets split, pass $pass: $split_resized buffers resized, $twins twins, $repeaters repeaters"
    if {$split_resized + $twins + $repeaters == 0} break
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The tree builder balances the branches behind clock gates coarsely and
# leaves some 60 ps ahead of the free registers, or, on the top, up to
# 190 ps behind them (runs/r17). Buffers go in ahead of each early gate until
# its registers come within a few picoseconds of the mean of their clock's
# free registers, and a late gate first moves up its clock's tree.
set gate_delays 0
proc delay_gate {gate count} {
    global clock_delay_buffer gate_delays
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $gate/CLK] \
            -buffer_name gate_delay_$gate_delays -net_name gate_delay_net_$gate_delays
        incr gate_delays
    }
}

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

set gate_tolerance 8.0

# A gate's target is the mean of its clock's free registers, moved by the
# level's gate_skew (ps, negative is earlier) where that names the gate.
proc gate_lag {gate pins means} {
    global gate_skew
    set target [dict get $means [gate_clock $gate]]
    if {[info exists gate_skew] && [dict exists $gate_skew $gate]} {
        set target [expr {$target + [dict get $gate_skew $gate]}]
    }
    return [expr {$target - [mean_arrival $pins]}]
}

# A pulled gate joins no net that already has 24 loads while another
# serves. On the top of runs/r27, 39 gates' delay chains hung on the root
# net clknet_0_core_clk, whose 42 loads broke the fanout limit of 32 and saw
# up to 165 ps of slew at SS across the die.
set pull_fanout 24

# A gate whose registers arrive late goes on an earlier net of its clock's
# tree: the nearest net whose driver arrives 10 to 150 ps ahead of the
# gate's own target, the port's net when none does. The early-gate buffers
# then bring it back to its reference.
proc pull_gate {gate lag} {
    global block dbu pull_fanout
    set clk_pin [get_pins $gate/CLK]
    set target [expr {[get_property $clk_pin arrival_max_rise] + $lag}]
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    if {$inst eq "NULL" || $inst eq ""} { error "clock gate $gate not in the database" }
    set iterm [$inst findITerm CLK]
    set root_net [[$block findBTerm [gate_clock $gate]] getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    set crowded ""
    set crowded_distance 1e30
    foreach driver [subtree_drivers $root_net] {
        if {[$driver getNet] eq [$iterm getNet]} continue
        # Another gate's delay buffers are no tree nets: in runs/r19 the top
        # hung three gates and the delay buffers of four more on one such
        # buffer, which then took 89 ps at FF on routed wires and left the
        # registers behind it 95 ps late.
        if {[string match gate_delay_* [[$driver getInst] getName]]} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set ahead [expr {$target - [get_property $pin arrival_max_rise]}]
        if {$ahead < 10 || $ahead > 150} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {[llength [clock_net_loads [$driver getNet]]] >= $pull_fanout} {
            if {$distance < $crowded_distance} {
                set crowded_distance $distance
                set crowded [$driver getNet]
            }
        } elseif {$distance < $best_distance} {
            set best_distance $distance
            set best [$driver getNet]
        }
    }
    # A full net still serves before the port's net, and a port buffer's
    # output before the port itself: on the top of runs/r28 the fe_clk
    # FIFO's eight gates went on the port's own net, at 215 ps.
    if {$best eq ""} { set best [expr {$crowded ne "" ? $crowded : $root_net}] }
    if {$best eq $root_net} {
        foreach load [clock_net_loads $root_net] {
            if {[string match *_port_buffer* [[$load getInst] getName]]} {
                set best [[lindex [clock_driver_pins [$load getInst]] 1] getNet]
            }
        }
    }
    $iterm disconnect
    $iterm connect $best
}

set groups [gate_groups]
if {[dict exists $groups ""]} {
    set step 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set means [free_means $groups]
        set moved 0
        set pulled 0
        set pulled_now 0
        dict for {gate pins} $groups {
            if {$gate eq ""} continue
            set clock [gate_clock $gate]
            if {![dict exists $means $clock]} continue
            set lag [gate_lag $gate $pins $means]
            # A gate behind another gate stays where it is.
            if {$lag < -$gate_tolerance && [clock_gate_of [get_pins $gate/CLK]] eq ""} {
                pull_gate $gate $lag
                incr pulled
                incr pulled_now
            }
        }
        if {$pulled_now} {
            estimate_parasitics -placement
            repair_clock_nets
            estimate_parasitics -placement
            set means [free_means $groups]
        }
        dict for {gate pins} $groups {
            if {$gate eq ""} continue
            set clock [gate_clock $gate]
            if {![dict exists $means $clock]} continue
            set lag [gate_lag $gate $pins $means]
            if {$lag < $gate_tolerance} continue
            if {$step == 0.0} {
                delay_gate $gate 1
                estimate_parasitics -placement
                set step [expr {max(5.0, $lag - [gate_lag $gate $pins $means])}]
                set lag [gate_lag $gate $pins $means]
            }
            set count [expr {int(round($lag / $step))}]
            if {$count > 0} {
                delay_gate $gate $count
                incr moved $count
            }
        }
        estimate_parasitics -placement
        puts [format "gated branches, pass %d: %d gates moved up the tree, %d buffers at %.1f ps each" \
            $pass $pulled $moved $step]
        if {!$moved && !$pulled} break
    }
    set means [free_means $groups]
    dict for {gate pins} $groups {
        if {$gate eq ""} continue
        set clock [gate_clock $gate]
        if {![dict exists $means $clock]} continue
        puts [format "gate %-60s %4d registers, %+.1f ps from the free registers of %s" $gate \
            [llength $pins] [expr {-[gate_lag $gate $pins $means]}] $clock]
    }
}

# ----------------------------------------------------------------------------
# Arrival references
# ----------------------------------------------------------------------------
# Each lead counts from the mean arrival at the registers that the pin's
# instance exchanges data with, or at every register of the clock for a pin
# with no such register (an SRAM behind its wrapper's registers).
set reference_pins [dict create]
proc pin_reference {iterm clock_name} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
        return [register_arrival $clock_name]
    }
    global reference_pins
    if {![dict exists $reference_pins [$inst getName]]} {
        dict set reference_pins [$inst getName] [block_clock_pins $inst]
    }
    return [mean_arrival [dict get $reference_pins [$inst getName]]]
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
# such pin can hang on the clock port's net with room for its own branch and
# for the chain from the port to the pin. On the top of runs/r29 the chains
# to the lanes took 0.40 to 0.57 ps a micrometre (126.0 ps over 288.2 um to
# u_lane0), and with room for the branch alone u_lane0 arrived 58 ps after
# its target and u_lane3 46 ps before it.
set chain_rate 0.5
proc shortfall {clock port_net allowance} {
    global early_pins block dbu chain_rate
    set box [[$block findBTerm $clock] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set worst -1e30
    foreach entry $early_pins {
        lassign $entry iterm root_name clock_name lead
        if {$clock_name ne $clock || $root_name ne [$port_net getName]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
        set target [expr {[pin_reference $iterm $clock] - $lead}]
        set worst [expr {max($worst, $allowance + $chain_rate * $distance - $target)}]
    }
    return $worst
}

# The input of the buffer that insert_buffer has just put ahead of the
# given loads. The buffer's name carries a number that insert_buffer appends,
# so it is found through the loads' new driver, not by the name it was given.
proc buffer_input {loads} {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}

set chain_heads [dict create]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port_net [[$block findBTerm $name] getNet]
    set loads [port_loads $port_net]
    set added 0
    while {$added < 40 && [shortfall $name $port_net $root_branch] > 0} {
        insert_buffer -buffer_cell $clock_delay_buffer -net [$port_net getName] -load_pins $loads \
            -buffer_name ${name}_root_delay_$added -net_name ${name}_root_delay_net_$added
        set loads [buffer_input $loads]
        estimate_parasitics -placement
        incr added
    }
    dict set chain_heads $name [list $port_net $loads $added]
    puts "root delay of $name: $added buffers"
}

# ----------------------------------------------------------------------------
# Macro clock pins back on the tree
# ----------------------------------------------------------------------------
# Each pin goes on the nearest tree net whose driver arrives ahead of the
# pin's target, that is its lead ahead of its reference, by at most 150 ps,
# or on the port's net when no net is early enough. Delay buffers ahead of
# the pin then bring its measured arrival within 10 ps of the target.
#
# A partition's clock pin may lie far from every net that is early enough:
# the top's lane clock pins landed 31 to 84 ps after their targets on the
# wire to them, whose delay the placement estimate overstates until the
# clock nets' repair buffers it (runs/r18). The wire to such a pin is
# therefore a chain of the root's buffer cell, at most 100 um apart on the
# line from the driver, so that its delay is known when the pin is hung. A
# pin that lands late measures its chain's delay per micron and chooses
# again, counting its wire at that rate, up to four times. SRAM pins, and
# every pin of a level without partitions (the lane), keep their first
# choice and no chain: on the top's residual SRAMs, which lie near the
# tree's leaves, a second choice went to far nets (runs/r19).
set wire_chains 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} { set wire_chains 1; break }
}
set chain_pitch 100.0

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc driver_arrival {driver} {
    get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

proc driver_distance {driver pin_x pin_y} {
    global dbu
    lassign [$driver getAvgXY] found x y
    return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
}

# The nearest driver whose arrival, with the pin's wire counted at the given
# rate, is 10 to 150 ps ahead of the target. At a rate above zero and no
# such driver, the driver that comes closest to 10 ps ahead from earlier,
# or the earliest when every driver is later.
proc nearest_ahead {root_net target pin_x pin_y rate} {
    set best ""
    set best_distance 1e30
    set closest ""
    set closest_ahead 1e30
    set earliest ""
    set earliest_ahead -1e30
    foreach driver [subtree_drivers $root_net] {
        # Chain buffers come off with their chain, and a pin never hangs on
        # another pin's chain
        if {[string match pin_chain_* [[$driver getInst] getName]]} continue
        set distance [driver_distance $driver $pin_x $pin_y]
        set ahead [expr {$target - [driver_arrival $driver] - $rate * $distance}]
        if {$ahead > $earliest_ahead} {
            set earliest_ahead $ahead
            set earliest $driver
        }
        if {$ahead < 10} continue
        if {$ahead < $closest_ahead} {
            set closest_ahead $ahead
            set closest $driver
        }
        if {$ahead > 150} continue
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    if {$best ne "" || $rate == 0.0} { return $best }
    if {$closest ne ""} { return $closest }
    return $earliest
}

# Buffers of the tree's root cell on the line from the driver to the pin, at
# most chain_pitch apart, each put in ahead of the one nearer the pin.
# Returns the buffers' instances in the database.
set chain_buffers 0
proc wire_chain {iterm driver} {
    global clock_root_buffer chain_pitch chain_buffers dbu
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set count [expr {int(ceil($distance / $chain_pitch)) - 1}]
    set loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffers {}
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / ($count + 1)}]
        set location [list [expr {($pin_x + ($x - $pin_x) * $fraction) / double($dbu)}] \
                           [expr {($pin_y + ($y - $pin_y) * $fraction) / double($dbu)}]]
        insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $location \
            -buffer_name pin_chain_$chain_buffers -net_name pin_chain_net_$chain_buffers
        incr chain_buffers
        set loads [buffer_input $loads]
        lappend buffers [sta::sta_to_db_inst [get_cells -of_objects $loads]]
    }
    return $buffers
}

# A chain comes off again: its buffers and the nets between them go, and
# the pin is left unconnected.
proc remove_chain {iterm chain} {
    $iterm disconnect
    set nets {}
    foreach inst $chain {
        foreach buffer_iterm [$inst getITerms] {
            if {[$buffer_iterm isOutputSignal] && [$buffer_iterm getNet] ne "NULL"} { lappend nets [$buffer_iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    foreach net $nets { odb::dbNet_destroy $net }
}

# Delay buffers ahead of a pin until it arrives within 10 ps of its target
set pin_delays 0
proc delay_pin {iterm target} {
    global clock_delay_buffer pin_delays
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set added 0
    for {} {$added < 20 && [pin_arrival $iterm] < $target - 10} {incr added} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
            -buffer_name pin_delay_$pin_delays -net_name pin_delay_net_$pin_delays
        incr pin_delays
        estimate_parasitics -placement
    }
    return $added
}

set port_pins {}
foreach entry $early_pins {
    lassign $entry iterm root_name clock_name lead
    set root_net [$block findNet $root_name]
    set target [expr {[pin_reference $iterm $clock_name] - $lead}]
    if {$target < $root_branch} {
        $iterm connect $root_net
        lappend port_pins $iterm
        continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set rate 0.0
    set chosen ""
    set chain {}
    set master [[$iterm getInst] getMaster]
    set partition [expr {$wire_chains && [$master isBlock] && ![string match fakeram* [$master getName]]}]
    for {set attempt 0} {$attempt < ($partition ? 4 : 1)} {incr attempt} {
        set best [nearest_ahead $root_net $target $pin_x $pin_y $rate]
        if {$best eq "" || $best eq $chosen} break
        if {$chosen ne ""} {
            remove_chain $iterm $chain
            estimate_parasitics -placement
        }
        set chosen $best
        $iterm connect [$best getNet]
        estimate_parasitics -placement
        if {$partition} {
            set chain [wire_chain $iterm $best]
            estimate_parasitics -placement
        }
        set wire [expr {[pin_arrival $iterm] - [driver_arrival $best]}]
        puts [format "%s: attempt %d on %s, %.1f ps from its target, wire %.1f ps over %.1f um, %d chain buffers" \
            [[$iterm getInst] getName] $attempt [[$best getNet] getName] [expr {[pin_arrival $iterm] - $target}] \
            $wire [driver_distance $best $pin_x $pin_y] [llength $chain]]
        if {[pin_arrival $iterm] <= $target + 10} break
        set rate [expr {max($rate, $wire / max(20.0, [driver_distance $best $pin_x $pin_y]))}]
    }
    if {$chosen eq ""} { error "no tree net ahead of [[$iterm getInst] getName] by its lead" }
    delay_pin $iterm $target
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# On a level with partitions, pins that the clock nets' repair left early
# get more delay buffers, and the nets are repaired once more.
if {$wire_chains} {
    set trimmed 0
    foreach entry $early_pins {
        lassign $entry iterm root_name clock_name lead
        if {$iterm in $port_pins} continue
        set target [expr {[pin_reference $iterm $clock_name] - $lead}]
        incr trimmed [delay_pin $iterm $target]
    }
    if {$trimmed} {
        repair_clock_nets
        estimate_parasitics -placement
    }
    puts "chain buffers $chain_buffers; delay buffers after the clock nets' repair: $trimmed"
}

# Pins on a port's net are trimmed against their measured arrival: the chain
# grows while they arrive more than 10 ps after their targets on average,
# also for a clock that needed no root delay for its leads.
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
    while {$added < 40 && [port_pin_excess $name $port_net] > 10} {
        set driver_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        insert_buffer -buffer_cell $clock_delay_buffer -net $driver_net -load_pins $loads \
            -buffer_name ${name}_root_delay_$added -net_name ${name}_root_delay_net_$added
        set loads [buffer_input $loads]
        estimate_parasitics -placement
        incr added
    }
    puts [format "root delay of %s: %d buffers, pins on its port net %.1f ps from their targets" \
        $name $added [port_pin_excess $name $port_net]]
}

# A level that names clock port buffers puts one at each such port, so that
# the port drives a single short net. The lane's port drove the wire to the
# tree's root buffer at the centre, and the root's input read 225 ps of slew
# at sign-off (runs/r15). Every sink of the clock gains the same delay.
if {[info exists clock_port_buffers]} {
    set core [$block getCoreArea]
    foreach {port_name cell} $clock_port_buffers {
        set port [$block findBTerm $port_name]
        if {$port eq "NULL"} { error "no clock port $port_name" }
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 3 * $dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
        insert_buffer -buffer_cell $cell -net [[$port getNet] getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port_net
        puts "clock port buffer on $port_name"
    }
    estimate_parasitics -placement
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

# Tree cells keep 4 um from the ends of rows at a macro's edge, where the
# cell rail is fed from one side only. In the lane of runs/r27 two split
# twins (BUFx12f) legalized against an SRAM's edge at (53.2, 26.2 um) gave
# the worst VDD drop, 0.550% against the level's share of 0.5%, and cells
# 1.3 um further from the edge dropped 1.1 mV less. Row ends at the core's
# edge are left alone, since the clock port buffers stand there.
set row_end_clearance 4.0
proc clear_row_ends {} {
    global block dbu row_end_clearance
    set core [$block getCoreArea]
    set clear [expr {int($row_end_clearance * $dbu)}]
    set rows [$block getRows]
    set moved 0
    set seen [dict create]
    foreach driver [clock_tree_drivers] {
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]] || [$inst isBlock]} continue
        dict set seen [$inst getName] 1
        set box [$inst getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
            set x [$box xMin]
            if {[$row_box xMin] > [$core xMin] && [$box xMin] - [$row_box xMin] < $clear} {
                set x [expr {[$row_box xMin] + $clear}]
            } elseif {[$row_box xMax] < [$core xMax] && [$row_box xMax] - [$box xMax] < $clear} {
                set x [expr {[$row_box xMax] - $clear - [$box getDX]}]
            }
            if {$x != [$box xMin]} {
                $inst setLocation $x [$box yMin]
                incr moved
            }
            break
        }
    }
    return $moved
}
set row_end_moved [clear_row_ends]
puts "tree cells moved from the ends of rows at a macro: $row_end_moved"
if {$row_end_moved} { detailed_placement }
estimate_parasitics -placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Gated branches once more, on a level with partitions
# ----------------------------------------------------------------------------
# The partition pins' chains, the clock nets' repair and the port buffers
# come after the gated branches were balanced, and on the top they left the
# gates 18 ps early to 52 ps late against their clock's free registers
# (scratch trial of this stage on the placement of runs/r20). An early gate
# gets delay buffers again; a late gate sheds the delay buffers that stand
# directly ahead of it, one at a time, while that leaves it later than half
# a buffer's delay.
proc shed_gate {gate lag} {
    global block
    set shed 0
    while {$lag > 0} {
        set inst [sta::sta_to_db_inst [get_cells $gate]]
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || [llength [$net getITerms]] != 2} break
        set buffer [$driver getInst]
        if {![string match gate_delay_* [$buffer getName]]} break
        set input ""
        foreach candidate [$buffer getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
        }
        if {$input eq ""} break
        set stage [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] -
                         [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]}]
        if {$lag < $stage / 2.0} break
        set upstream [$input getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $iterm connect $upstream
        set lag [expr {$lag - $stage}]
        incr shed
        estimate_parasitics -placement
    }
    return $shed
}

if {$wire_chains && [dict exists $groups ""]} {
    # The partition pins' chains and the port buffers load tree nets that
    # the split has already mended: on the top of runs/r27, 13 tree pins
    # ended over the slew limit, up to 165.1 ps at SS on routed wires
    # (gate_delay_19131715/A). Tree nets over the limit are split once more
    # ahead of the balancing below, which then sees the split's delays.
    for {set pass 0} {$pass < 8} {incr pass} {
        lassign [split_clock_nets $clock_split_slew clock_late$pass] split_resized twins repeaters
        estimate_parasitics -placement
        puts "clock nets split after the partition pins, pass $pass: $split_resized buffers resized, $twins twins, $repeaters repeaters"
        if {$split_resized + $twins + $repeaters == 0} break
    }

    set shed 0
    set pulled 0
    set added 0
    for {set pass 0} {$pass < 2} {incr pass} {
        set means [free_means $groups]
        dict for {gate pins} $groups {
            if {$gate eq ""} continue
            set clock [gate_clock $gate]
            if {![dict exists $means $clock]} continue
            set lag [gate_lag $gate $pins $means]
            if {$lag < -$gate_tolerance} { incr shed [shed_gate $gate [expr {-$lag}]] }
        }
        # A gate still late with no delay buffer left to shed moves up the tree.
        set means [free_means $groups]
        set pulled_now 0
        dict for {gate pins} $groups {
            if {$gate eq ""} continue
            set clock [gate_clock $gate]
            if {![dict exists $means $clock]} continue
            set lag [gate_lag $gate $pins $means]
            if {$lag < -$gate_tolerance && [clock_gate_of [get_pins $gate/CLK]] eq ""} {
                pull_gate $gate $lag
                incr pulled
                incr pulled_now
            }
        }
        if {$pulled_now} {
            estimate_parasitics -placement
            repair_clock_nets
            estimate_parasitics -placement
        }
        set means [free_means $groups]
        dict for {gate pins} $groups {
            if {$gate eq ""} continue
            set clock [gate_clock $gate]
            if {![dict exists $means $clock]} continue
            set lag [gate_lag $gate $pins $means]
            if {$lag > $gate_tolerance && $step > 0} {
                set count [expr {int(round($lag / $step))}]
                if {$count > 0} { delay_gate $gate $count; incr added $count }
            }
        }
    }
    detailed_placement
    clear_row_ends
    detailed_placement
    estimate_parasitics -placement
    set means [free_means $groups]
    set worst_early 0.0
    set worst_late 0.0
    dict for {gate pins} $groups {
        if {$gate eq ""} continue
        set clock [gate_clock $gate]
        if {![dict exists $means $clock]} continue
        set offset [expr {-[gate_lag $gate $pins $means]}]
        if {abs($offset) > 2 * $gate_tolerance} { puts [format "gate %s %+.1f ps from the free registers of %s" $gate $offset $clock] }
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
    }
    puts [format "gated branches after the partition pins: %d delay buffers shed, %d gates moved up the tree, %d delay buffers added; gates %+.1f to %+.1f ps from their free registers" \
        $shed $pulled $added $worst_early $worst_late]
}

# ----------------------------------------------------------------------------
# Last split
# ----------------------------------------------------------------------------
# The macro pins' delay buffers, the port buffers and the gates' balancing
# load tree nets after the split: in a trial of this stage on the lane's
# placement of runs/r28, the port buffer read 79.3 ps, a leaf buffer that a
# gate joined 75.4 ps and the SRAM pins' BUFx4 67 ps on estimates. The
# routed database's tree is frozen for the ECO revision, whose limit is
# 90 ps, so every tree net is split once more here. On the top's placement
# of runs/r28 four passes still made five twins in the last.
for {set pass 0} {$pass < 8} {incr pass} {
    lassign [split_clock_nets $clock_split_slew clock_last$pass] split_resized twins repeaters
    estimate_parasitics -placement
    puts "clock nets split last, pass $pass: $split_resized buffers resized, $twins twins, $repeaters repeaters"
    if {$split_resized + $twins + $repeaters == 0} break
}
detailed_placement
clear_row_ends
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair with the ECO's headroom
# ----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
# general ban on *xp* cells bars elsewhere. With buffers alone, hold repair
# built chains of three to four BUFx2 on every lane input bit next to its
# pin, and 942 of them crowded one corner until global route overflowed
# there (runs/r10).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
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
