# ============================================================================
# clock_split.tcl  Clock tree nets over the slew limit, split
# ============================================================================

# The tree stage makes a tree repeater whose loads see too much slew the
# tree's root cell. A driver that is the root cell already, or a delay
# buffer, was left as it was: on the top of runs/r22, one core_clk tree net
# (a BUFx12f driving 25 leaf buffers near the residual SRAM columns) left its
# loads 121 to 179 ps of slew at SS, a delay buffer ahead of a residual SRAM
# clock pin 161 ps, and the fe_clk port buffer 132 ps at the input of its
# tree's first buffer, all over sign-off's limit of 120 ps.
#
# Each tree driver whose loads see more than the limit, at SS, is mended in
# this order, measured again after each step:
#   - a clock gate becomes the next stronger gate, up to ICGx5, and past
#     twice the limit a root cell beside it takes its loads, and that
#     cell gets a level of two root cells below it in place of a twin;
#   - a delay buffer becomes the tree's root cell;
#   - with two loads or more behind a tree buffer, a twin of the driver,
#     fed from the same net, takes the loads on the far side of their
#     median along the longer side of their bounding box, and stands at
#     their centre, so that both halves keep the same depth of the tree,
#     unless the twin takes the feeder's net over the limit;
#   - with two loads or more behind the port, a port buffer or a clock
#     gate, as its feeder's only load, or where a twin would take the
#     feeder over the limit, two root cells go below the driver, halfway
#     to each half;
#   - with one load, a root cell stands halfway along the wire.
# Each changed net is estimated from placement.

# Every output pin of the clock trees' buffers and gates, from the clock ports
proc clock_tree_drivers {} {
    global block
    set drivers {}
    foreach clock [all_clocks] {
        set port [$block findBTerm [get_full_name $clock]]
        if {$port eq "NULL"} continue
        set pending [list [$port getNet]]
        set seen [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                        lappend drivers $output
                    }
                }
            }
        }
    }
    return $drivers
}

# The worst slew at a net's loads, over the corners
proc net_load_slew {net} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

# Input and output pins of a tree driver
proc clock_driver_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    list $input $output
}

proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}

# A net with a macro's pin keeps its earlier parasitics: the estimator
# crashes on it (est::estimate_parasitic_net in
# computeAverageCutResistance, on the lane's SRAM clock net
# clknet_4_2__leaf_core_clk_regs in runs/r26).
proc estimate_nets {nets} {
    foreach net $nets {
        set macro_pin 0
        foreach iterm [$net getITerms] { if {[[$iterm getInst] isBlock]} { set macro_pin 1 } }
        if {$macro_pin} {
            puts "[$net getName] has a macro's pin and keeps its earlier parasitics"
            continue
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net ne ""} { est::estimate_parasitic_net $sta_net }
    }
}

# The master of the cell that drives a tree driver's input, or "" for a port
# or a clock port buffer, whose net must stay short
proc clock_feeder {inst} {
    lassign [clock_driver_pins $inst] input output
    foreach iterm [[$input getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[string match *_port_buffer* [[$iterm getInst] getName]]} { return "" }
        return [[[$iterm getInst] getMaster] getName]
    }
    return ""
}

# A twin of the driver takes the far half of its loads. Returns the twin.
# Loads split at their median along the longer side of their bounding box.
# Returns the axis, the median and both halves, each item {key x y iterm}.
proc clock_halves {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $loads x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $x $y $iterm] }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    list $axis [lindex $keyed $half 0] [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]
}

proc clock_twin {inst name} {
    global block
    lassign [clock_driver_pins $inst] input output
    set net [$output getNet]
    lassign [clock_halves [clock_net_loads $net]] axis median low high
    # The half that the driver does not stand in goes to the twin
    lassign [$output getAvgXY] found drv_x drv_y
    set far [expr {($axis ? $drv_y : $drv_x) < $median ? $high : $low}]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set master [$inst getMaster]
    set twin [odb::dbInst_create $block $master $name]
    set x [expr {int($sum_x / [llength $far] - [$master getWidth] / 2.0)}]
    set y [expr {int($sum_y / [llength $far] - [$master getHeight] / 2.0)}]
    $twin setOrient R0
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
    foreach item $far {
        set iterm [lindex $item 3]
        $iterm disconnect
        $iterm connect $twin_net
    }
    # A twin split again moves to the centre of the loads it keeps, since it
    # stood at the centre of all of them
    if {[string match *_twin_* [$inst getName]]} {
        set near [expr {$far eq $high ? $low : $high}]
        set sum_x 0.0
        set sum_y 0.0
        foreach item $near {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        $inst setLocation [expr {int($sum_x / [llength $near] - [$master getWidth] / 2.0)}] \
                          [expr {int($sum_y / [llength $near] - [$master getHeight] / 2.0)}]
    }
    estimate_nets [list [$input getNet] $net $twin_net]
    return $twin
}

# A twin taken back: its loads return to the driver, which returns to where
# it stood
proc clock_twin_undo {inst twin location} {
    lassign [clock_driver_pins $inst] input output
    lassign [clock_driver_pins $twin] twin_input twin_output
    set net [$output getNet]
    set twin_net [$twin_output getNet]
    foreach iterm [clock_net_loads $twin_net] {
        $iterm disconnect
        $iterm connect $net
    }
    $twin_input disconnect
    $twin_output disconnect
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $twin_net
    $inst setLocation {*}$location
    estimate_nets [list [$input getNet] $net]
}

# A root cell halfway along the wire of a driver with one load. It is made
# by hand, as the twin is: insert_buffer stopped on the estimator's state
# (EST-0104) after the twins' nets had been estimated.
proc clock_repeater {inst name} {
    global block clock_root_buffer
    lassign [clock_driver_pins $inst] input output
    set net [$output getNet]
    set load [lindex [clock_net_loads $net] 0]
    lassign [$output getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setOrient R0
    $repeater setLocation [expr {int(($x0 + $x1) / 2.0 - [$master getWidth] / 2.0)}] \
                          [expr {int(($y0 + $y1) / 2.0 - [$master getHeight] / 2.0)}]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block ${name}_net]
    $repeater_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $repeater_net setNonDefaultRule [$net getNonDefaultRule] }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { [$repeater findITerm [$mterm getName]] connect $net }
        if {[$mterm getIoType] eq "OUTPUT"} { [$repeater findITerm [$mterm getName]] connect $repeater_net }
    }
    $load disconnect
    $load connect $repeater_net
    estimate_nets [list $net $repeater_net]
    return $repeater
}

# Two root cells below a driver, each at the given fraction of the way from
# the driver to the centre of one half of its loads. Returns the number of
# cells made.
proc clock_children {inst name {reach 1.0}} {
    global block clock_root_buffer
    lassign [clock_driver_pins $inst] input output
    set net [$output getNet]
    lassign [clock_halves [clock_net_loads $net]] axis median low high
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set nets [list $net]
    foreach part [list $low $high] index {0 1} {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $part {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        lassign [$output getAvgXY] found drv_x drv_y
        set child_x [expr {$drv_x + $reach * ($sum_x / [llength $part] - $drv_x)}]
        set child_y [expr {$drv_y + $reach * ($sum_y / [llength $part] - $drv_y)}]
        set child [odb::dbInst_create $block $master ${name}_$index]
        $child setOrient R0
        $child setLocation [expr {int($child_x - [$master getWidth] / 2.0)}] \
                           [expr {int($child_y - [$master getHeight] / 2.0)}]
        $child setPlacementStatus PLACED
        set child_net [odb::dbNet_create $block ${name}_${index}_net]
        $child_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} { $child_net setNonDefaultRule [$net getNonDefaultRule] }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { [$child findITerm [$mterm getName]] connect $net }
            if {[$mterm getIoType] eq "OUTPUT"} { [$child findITerm [$mterm getName]] connect $child_net }
        }
        foreach item $part {
            set iterm [lindex $item 3]
            $iterm disconnect
            $iterm connect $child_net
        }
        lappend nets $child_net
    }
    estimate_nets $nets
    return 2
}

# A root cell beside a clock gate takes all of the gate's loads
proc clock_gate_buffer {gate name} {
    global block clock_root_buffer
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set loads [clock_net_loads $net]
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set box [$gate getBBox]
    $buffer setOrient R0
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $buffer_net setNonDefaultRule [$net getNonDefaultRule] }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { [$buffer findITerm [$mterm getName]] connect $net }
        if {[$mterm getIoType] eq "OUTPUT"} { [$buffer findITerm [$mterm getName]] connect $buffer_net }
    }
    foreach load $loads {
        $load disconnect
        $load connect $buffer_net
    }
    estimate_nets [list $net $buffer_net]
    return $buffer
}

# Mends every tree driver over the limit; returns the counts of delay
# buffers resized, twins and repeaters. New cells are named from the prefix.
# The distance from a tree buffer to the farthest register clock pin that it
# drives, when that exceeds the level's clock_split_distance, else 0. On the
# top of runs/r29, clknet_4_9_0_u_broadcast.g_join[0].held_clock reached
# u_broadcast.g_join[0].correction[102] 73.4 um from its leaf buffer, where
# the tree stage's estimate read 54.1 ps at SS and the routed clock pin
# 69.4 ps at TT, against the clock limit of 60 ps; its seven other
# registers stood within 22 um. Such a net is split as one over the limit.
# Pins of blocks and SRAMs and other tree cells are not counted: the
# partition pins' chains space their buffers up to 100 um apart.
proc far_register {inst net} {
    global block
    if {![info exists ::clock_split_distance]} { return 0.0 }
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set farthest 0.0
    foreach iterm [clock_net_loads $net] {
        if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    }
    return [expr {$farthest > $::clock_split_distance ? $farthest : 0.0}]
}

proc split_clock_nets {limit {prefix clock}} {
    global clock_root_buffer
    set resized 0
    set twins 0
    set repeaters 0
    set seen [dict create]
    foreach driver [clock_tree_drivers] {
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        # A clock gate over the limit takes the next stronger gate of its
        # flavour, up to ICGx5. In the routed lane of runs/r27, the ICGx1 of
        # u_soft_memory.u_sram.u_read_gate drove its branch's root buffer
        # 20 um away, at 120.2 ps on GCLK at SS against the limit of 120 ps.
        if {[regexp {^ICGx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] all size flavour]} {
            set net [$driver getNet]
            set slew [net_load_slew $net]
            if {$slew <= $limit} continue
            set message [format "clock gate %s (%s) at %.1f ps" $name [[$inst getMaster] getName] $slew]
            foreach stronger {2 3 4 5} {
                if {$stronger <= $size} continue
                replace_cell $name ICGx${stronger}_$flavour
                set slew [net_load_slew $net]
                if {$slew <= $limit} break
            }
            if {[[$inst getMaster] getName] ne "ICGx${size}_$flavour"} {
                incr resized
                append message [format ", %.1f ps as %s" $slew [[$inst getMaster] getName]]
            }
            # Twins spread an ICGx5's loads over the die: on the top of
            # runs/r28, u_packer.g_chip[0].u_chip_gate reached 258 ps. Past
            # twice the limit, a root cell beside the gate takes its loads.
            if {$slew > 2 * $limit && [llength [clock_net_loads $net]] >= 2} {
                set buffer [clock_gate_buffer $inst ${prefix}_gate_buffer_$repeaters]
                incr repeaters
                append message [format ", %.1f ps with a buffer" [net_load_slew $net]]
            }
            puts $message
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [$driver getNet]
        set slew [net_load_slew $net]
        set far [far_register $inst $net]
        if {$slew <= $limit && $far == 0.0} continue
        set loads [llength [clock_net_loads $net]]
        set message [format "clock driver %s (%s, %d loads) at %.1f ps" \
                         $name [[$inst getMaster] getName] $loads $slew]
        if {$far > 0.0} { append message [format ", a register %.1f um away" $far] }
        # A twin loads the driver's own input net, so it is made only where a
        # tree buffer drives that net. Behind the port, the second load slowed
        # the port's net, and behind a clock gate the gate: in the lane of
        # runs/r28 two twins hung on an ICGx5 55 and 62 um away left 103.5 ps
        # on its routed net at SS, against the ECO revision's 90 ps. There
        # two root cells go below the driver, halfway to each half of its
        # loads, and the gated branches are balanced after the split. A
        # driver that is its feeder's only load gets the same: a twin there
        # doubled the feeder's loads, and twins climbed a chain of delay
        # buffers one pass at a time to 97.3 ps on the last (lane, trial of
        # this stage on the placement of runs/r28).
        set feeder [clock_feeder $inst]
        if {[[$inst getMaster] getName] ne $clock_root_buffer} {
            replace_cell $name $clock_root_buffer
            incr resized
            set slew [net_load_slew $net]
            append message [format ", %.1f ps as %s" $slew $clock_root_buffer]
            if {$slew <= $limit && $far == 0.0} { puts $message; continue }
        }
        if {$loads >= 2 && [string match *_gate_buffer_* $name]} {
            # A gate's buffer stands beside the gate, so a level of two
            # root cells goes below it in place of a twin.
            incr repeaters [clock_children $inst ${prefix}_child_$repeaters]
            append message [format ", %.1f ps with two cells below it" [net_load_slew $net]]
        } elseif {$loads >= 2 && (![string match BUF* $feeder] ||
                                  [llength [clock_net_loads [[lindex [clock_driver_pins $inst] 0] getNet]]] == 1)} {
            incr repeaters [clock_children $inst ${prefix}_child_$repeaters 0.5]
            append message [format ", %.1f ps with two cells below it behind %s" [net_load_slew $net] \
                                [expr {$feeder eq "" ? "the port" : $feeder}]]
        } elseif {$loads >= 2} {
            # A twin that takes its feeder's net over the limit is taken back,
            # and two root cells go below the driver instead. On the top's
            # placement of runs/r28, twins of such cells hung far loads on
            # their parent's net (113 ps), which was split below again, pass
            # after pass.
            set location [$inst getLocation]
            set twin [clock_twin $inst ${prefix}_twin_$twins]
            set feeder_slew [net_load_slew [[lindex [clock_driver_pins $inst] 0] getNet]]
            if {$feeder_slew > $limit} {
                clock_twin_undo $inst $twin $location
                incr repeaters [clock_children $inst ${prefix}_child_$repeaters 0.5]
                append message [format ", feeder at %.1f ps with a twin, %.1f ps with two cells below it" \
                                    $feeder_slew [net_load_slew $net]]
            } else {
                incr twins
                append message [format ", %.1f and %.1f ps with its twin" \
                                    [net_load_slew $net] [net_load_slew [[lindex [clock_driver_pins $twin] 1] getNet]]]
            }
        } elseif {$loads == 1} {
            set repeater [clock_repeater $inst ${prefix}_repeater_$repeaters]
            incr repeaters
            append message [format ", %.1f and %.1f ps with a repeater" \
                                [net_load_slew $net] [net_load_slew [[lindex [clock_driver_pins $repeater] 1] getNet]]]
        }
        puts $message
    }
    list $resized $twins $repeaters
}
