# ============================================================================
# check_floorplan.tcl  Floorplan, pins, keep-out and scan chain check
# ============================================================================

# DB, DESIGN and SETTINGS come from the environment.

set design $::env(DESIGN)
source $::env(SETTINGS)
read_db $::env(DB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells, taps aside, over the core less the macros.
set core [$block getCoreArea]
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (outline from %.1f%%, at most %.1f%%)" \
    [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
if {$utilization > 0 && $used < $utilization - 0.02} { fault [format "utilization %.3f below the outline's %.3f" $used $utilization] }
if {$used > $max_utilization}    { fault [format "utilization %.3f over %.3f" $used $max_utilization] }

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
set die [$block getDieArea]
puts [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
if {[info exists die_size]} {
    lassign $die_size width height
    if {abs([microns [$die dx]] - $width) > 1 || abs([microns [$die dy]] - $height) > 1} {
        fault "die is not $width x $height um"
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_orient $master]} {
        fault "macro [$inst getName] ($master) has no expected orientation"
    } elseif {[$inst getOrient] ni [dict get $macro_orient $master]} {
        fault "macro [$inst getName] is [$inst getOrient], not [dict get $macro_orient $master]"
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Regions read as in set_io_pin_constraint: side, then * or a span in um.
set layer_names [concat $pin_layers_horizontal $pin_layers_vertical]
set placed_pins 0
foreach {region patterns} $pin_regions {
    lassign [split $region :] side span
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
        if {!$matched} continue
        set box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            fault "pin $name is not placed"
            continue
        }
        incr placed_pins
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_side [dict get [dict create \
            left   [expr {[$box xMin] == [$die xMin]}] \
            right  [expr {[$box xMax] == [$die xMax]}] \
            bottom [expr {[$box yMin] == [$die yMin]}] \
            top    [expr {[$box yMax] == [$die yMax]}]] $side]
        if {!$on_side} { fault "pin side: $name is not on the $side edge" }
        if {$span ne "*"} {
            lassign [split $span -] low high
            set along [microns [expr {$side in {left right} ? $y : $x}]]
            if {$along < $low || $along > $high} { fault "pin side: $name lies outside $span on the $side edge" }
        }
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $layer_names} { fault "pin $name is on $layer" }
            }
        }
    }
}
puts "pins: $placed_pins checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal layers $lowest-$highest"
if {"$lowest-$highest" ne $signal_layers} { fault "signal layers are $lowest-$highest, not $signal_layers" }

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# No cell, a hard placement blockage, and M1 to M4 obstructed with no wire,
# supply rails included.
if {[info exists keepout]} {
    lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { fault "keep-out holds [$inst getName]" }
    }
    set hard 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
            [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set hard 1
        }
    }
    if {!$hard} { fault "keep-out has no hard placement blockage" }
    foreach layer {M1 M2 M3 M4} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer &&
                [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                set covered 1
            }
        }
        if {!$covered} { fault "keep-out has no routing obstruction on $layer" }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 M4}} continue
                if {[overlaps $box $x1 $y1 $x2 $y2]} { fault "keep-out holds [$net getName] on [$layer getName]" }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], every scan
# flop stands in exactly one chain, and the chains of a clock are balanced.
# Repair may have put buffers on a link, so links are followed through them.
proc link_ends {net} {
    set ends {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] { lappend ends [list port [$bterm getName]] }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $ends
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set stitched 0
foreach name [dict keys $scan_flops] {
    if {[[[$block findInst $name] findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "scan: not stitched yet, [dict size $scan_flops] scan flops"
} else {
    set lengths {}
    dict for {chain clock} $scan_chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set ended 0
        while {$length <= [dict size $scan_flops]} {
            set next ""
            foreach end [link_ends $net] {
                lassign $end kind object
                if {$kind eq "flop"} { set next $object }
                if {$kind eq "port" && $object eq "scan_out\[$chain\]"} { set ended 1 }
            }
            if {$next eq "" || $ended} break
            set name [$next getName]
            if {[dict get $scan_flops $name]} { fault "scan: $name is in two chains" }
            dict set scan_flops $name 1
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} { fault "scan: chain $chain does not reach scan_out\[$chain\]" }
        dict lappend lengths $clock $length
        puts "scan chain $chain ($clock): $length flops"
    }
    set missing [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
    if {$missing} { fault "scan: $missing scan flops are in no chain" }
    dict for {clock counts} $lengths {
        set low  [tcl::mathfunc::min {*}$counts]
        set high [tcl::mathfunc::max {*}$counts]
        if {$high - $low > 2} { fault "scan: chains on $clock range from $low to $high flops" }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: clean"
