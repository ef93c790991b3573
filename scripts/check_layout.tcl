# ============================================================================
# check_layout.tcl  Layout, clock and ECO targets of a routed level
# ============================================================================

# DESIGN, DB, SETTINGS and OUT_DIR come from the environment, and CORNER and
# SIGNOFF_MODE for a timing session.

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/checks.tcl
source $::env(SETTINGS)
set out_dir $::env(OUT_DIR)
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode    [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set session [expr {$corner eq "" ? "layout" : "${mode}_$corner"}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set limit(outline_tolerance) 0.005
set limit(channel_um)        12.0
set limit(aspect)            {1.45 1.55}
set limit(hold_share)        0.10
set limit(sram_lead_ps)      {15.0 45.0}
set limit(boundary_ps)       20.0
set limit(eco_share)         0.03
set limit(eco_misses)        0
set limit(slvt_share)        $max_slvt_share
set limit(utilization)       $max_utilization

# Tighter limits of a fault run
if {[info exists ::env(LIMITS)]} { source $::env(LIMITS) }

# Ports that fan out to most of a lane or stay static in a test
set boundary_skip {rst_n scan_en test_mode}

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------
set lines  {}
set failed 0

proc target {name figure limit ok} {
    set line [format "%-26s %-44s %-28s %s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr ::failed }
    lappend ::lines $line
    puts $line
}

proc unmeasured {name limit reason} {
    target $name "not measured" $limit 0
    lappend ::lines "  $reason"
    puts "  $reason"
}

proc figure {name text} {
    set line [format "%-26s %-44s %-28s %s" $name $text "reported" "-"]
    lappend ::lines $line
    puts $line
}

proc note {text} {
    lappend ::lines "  $text"
    puts "  $text"
}

proc finish {} {
    global out_dir session lines failed design
    set out [open $out_dir/$session.targets w]
    puts $out "$design $session"
    puts $out [join $lines \n]
    close $out
    if {$failed} {
        puts "check_layout $session: $failed targets failed"
        exit 1
    }
    puts "check_layout $session: all targets met"
    exit 0
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc box_area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Logic cells, taps, fill and decaps aside
proc logic_cell {master} {
    expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

proc cell_and_macro_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } elseif {[logic_cell $master]} {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    return [list $cells $macros]
}

proc hardened_blocks {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $::sram_masters} { lappend found $inst }
    }
    return $found
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

proc percent {share} { format "%.1f%%" [expr {100.0 * $share}] }

proc via_layers {via} {
    if {$via eq "NULL"} { return {} }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc low_shape {layers} {
    foreach layer $layers { if {$layer in {M1 M2 M3 M4}} { return 1 } }
    return 0
}

# ============================================================================
# Layout session
# ============================================================================
if {$session eq "layout"} {
    load_design $::env(DB) slow
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    # Logic cells over the core less the macros, as the floorplan sizes the
    # outline. The floorplan figure is read from the floorplan database.
    lassign [cell_and_macro_area $block] routed_cells macro_area
    set free_area [expr {[box_area [$block getCoreArea]] - $macro_area}]
    if {$utilization > 0} {
        set name "utilization floorplan"
        set limit_text [format "%.1f +/- %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit(outline_tolerance)}]]
        if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
            unmeasured $name $limit_text "no floorplan database (FLOORPLAN_DB)"
        } else {
            set floorplan_db [odb::dbDatabase_create]
            odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
            set floorplan_block [[$floorplan_db getChip] getBlock]
            lassign [cell_and_macro_area $floorplan_block] cells macros
            set share [expr {$cells / ([box_area [$floorplan_block getCoreArea]] - $macros)}]
            target $name [format "%s of %.0f um2 free" [percent $share] $free_area] $limit_text \
                [expr {abs($share - $utilization) <= $limit(outline_tolerance)}]
        }
    }
    set share [expr {$routed_cells / $free_area}]
    target "utilization routed" [format "%s, %.0f um2 of cells" [percent $share] $routed_cells] \
        "at most [percent $limit(utilization)]" [expr {$share <= $limit(utilization)}]

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    if {[info exists die_size]} {
        set die [$block getDieArea]
        set ratio [expr {double([$die dx]) / [$die dy]}]
        lassign $limit(aspect) low high
        target "outline aspect" [format "%.1f x %.1f um, %.3f" [microns [$die dx]] [microns [$die dy]] $ratio] \
            [format "%.2f to %.2f (3:2)" $low $high] [expr {$ratio >= $low && $ratio <= $high}]
    }

    # ------------------------------------------------------------------------
    # Channels between hardened blocks
    # ------------------------------------------------------------------------
    set blocks [hardened_blocks $block]
    if {[llength $blocks]} {
        set name "lane channels"
        set limit_text [format "at most %.1f um" $limit(channel_um)]
        set column [lsort -integer -index 0 [lmap inst $blocks { list [[$inst getBBox] yMin] $inst }]]
        set widest 0.0
        set widest_pair ""
        set apart {}
        for {set index 1} {$index < [llength $column]} {incr index} {
            set lower [lindex $column $index-1 1]
            set upper [lindex $column $index 1]
            set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
            if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
                lappend apart "[$lower getName] and [$upper getName]"
            }
            if {$gap > $widest} {
                set widest $gap
                set widest_pair "[$lower getName] to [$upper getName]"
            }
        }
        if {[llength $blocks] < 2} {
            unmeasured $name $limit_text "one hardened block, no channel"
        } elseif {[llength $apart]} {
            unmeasured $name $limit_text "blocks not in one column: [join $apart {, }]"
        } else {
            target $name [format "%.2f um widest (%s)" $widest $widest_pair] $limit_text \
                [expr {$widest <= $limit(channel_um)}]
        }
    }

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------
    # Cells of any kind, routed and special wires, vias with a metal on M1 to
    # M4, and pins on those layers all count.
    if {[info exists keepout]} {
        set name "keep-out"
        lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
        set die [$block getDieArea]
        set found {cells {} nets {} "supply nets" {} pins {}}
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax] || $x1 >= $x2 || $y1 >= $y2} {
            unmeasured $name "no cell, no M1-M4 shape" "keep-out $keepout does not lie inside the die"
        } else {
            foreach inst [$block getInsts] {
                if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { dict lappend found cells [$inst getName] }
            }

            set path  [odb::dbWirePath]
            set shape [odb::dbWirePathShape]
            foreach net [$block getNets] {
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia]} {
                            set layers [via_layers [$box getTechVia]]
                            if {![llength $layers]} { set layers [via_layers [$box getBlockVia]] }
                        } else {
                            set layers [list [[$box getTechLayer] getName]]
                        }
                        if {[low_shape $layers] && [overlaps $box $x1 $y1 $x2 $y2]} {
                            dict lappend found "supply nets" [$net getName]
                        }
                    }
                }
                set wire [$net getWire]
                if {$wire eq "NULL"} continue
                set paths [odb::dbWirePathItr]
                $paths begin $wire
                while {[$paths getNextPath $path]} {
                    while {[$paths getNextShape $shape]} {
                        set box [$shape cget -shape]
                        if {[$box isVia]} {
                            set layers [via_layers [$box getTechVia]]
                            if {![llength $layers]} { set layers [via_layers [$box getVia]] }
                        } else {
                            set layers [list [[$shape cget -layer] getName]]
                        }
                        if {[low_shape $layers] && [overlaps $box $x1 $y1 $x2 $y2]} {
                            dict lappend found nets [$net getName]
                        }
                    }
                }
            }

            foreach bterm [$block getBTerms] {
                foreach pin [$bterm getBPins] {
                    foreach box [$pin getBoxes] {
                        if {[low_shape [list [[$box getTechLayer] getName]]] && [overlaps $box $x1 $y1 $x2 $y2]} {
                            dict lappend found pins [$bterm getName]
                        }
                    }
                }
            }

            set counts {}
            set total 0
            dict for {kind items} $found {
                set items [lsort -unique $items]
                incr total [llength $items]
                lappend counts "[llength $items] $kind"
                dict set found $kind $items
            }
            target $name [join $counts {, }] "no cell, no M1-M4 shape" [expr {$total == 0}]
            dict for {kind items} $found {
                if {[llength $items]} { note "$kind: [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]" }
            }
        }
    }

    # ------------------------------------------------------------------------
    # SLVT share and hold buffers
    # ------------------------------------------------------------------------
    # A hold buffer is an instance named hold<N>, the resizer's prefix for hold
    # repair, or any delay cell (HB*), since the flow places no delay cell for
    # another reason.
    set cells 0
    set slvt 0
    set hold_cells 0
    set hold_area 0.0
    set hold_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[regexp {(^|/)hold\d+$} [$inst getName]] || [string match HB* [$master getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + [master_area $master]}]
            dict incr hold_masters [$master getName]
        }
    }
    if {$cells == 0} {
        unmeasured "SLVT share" "at most [percent $limit(slvt_share)]" "no logic cells in $::env(DB)"
        unmeasured "hold buffers" "under [percent $limit(hold_share)] of cell area" "no logic cells"
    } else {
        set share [expr {double($slvt) / $cells}]
        target "SLVT share" [format "%s, %d of %d cells" [percent $share] $slvt $cells] \
            "at most [percent $limit(slvt_share)]" [expr {$share <= $limit(slvt_share)}]
        set share [expr {$hold_area / $routed_cells}]
        target "hold buffers" [format "%s, %d cells, %.1f um2" [percent $share] $hold_cells $hold_area] \
            "under [percent $limit(hold_share)] of cell area" [expr {$share < $limit(hold_share)}]
        if {[dict size $hold_masters]} {
            note "hold masters: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] { list $master $count }] {, }]"
        }
    }

    # New buffers since detailed placement, so that hold repair under another
    # name would show
    if {[info exists ::env(PLACED_DB)] && [file exists $::env(PLACED_DB)]} {
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $::env(PLACED_DB)
        set placed {}
        foreach inst [[[$placed_db getChip] getBlock] getInsts] { dict set placed [$inst getName] 1 }
        set origins {hold 0 clock 0 other 0}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|CKINV|INV)} $master] || [dict exists $placed [$inst getName]]} continue
            if {[regexp {(^|/)hold\d+$} [$inst getName]] || [string match HB* $master]} {
                dict incr origins hold
            } elseif {[regexp {(^|/)(clkbuf|clkload|clkinv)} [$inst getName]]} {
                dict incr origins clock
            } else {
                dict incr origins other
            }
        }
        figure "buffers since placement" [format "%d hold, %d clock tree, %d other" \
            [dict get $origins hold] [dict get $origins clock] [dict get $origins other]]
    }

    # ------------------------------------------------------------------------
    # Parasitics and netlist for the timing sessions
    # ------------------------------------------------------------------------
    # ASAP7 has one extraction rule set, so both corners read this SPEF. A
    # placed database gets estimated parasitics, so that the timing sessions
    # can be tried on it, and fails here.
    set routed 0
    foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed } }
    if {$routed} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out_dir/$design.spef
        target "routed database" "$routed nets routed, parasitics extracted" "routed" 1
    } else {
        estimate_parasitics -placement -spef_file $out_dir/$design.spef
        target "routed database" "no routed net, parasitics estimated" "routed" 0
    }
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out_dir/$design.v

    # ------------------------------------------------------------------------
    # ECO revision: cells changed since the base database
    # ------------------------------------------------------------------------
    # New, removed, resized and moved cells, fill and taps aside, against the
    # base database's logic cells and macros
    if {[info exists ::env(START_DB)]} {
        set start_db [odb::dbDatabase_create]
        odb::read_db $start_db $::env(START_DB)
        set start {}
        set instances 0
        foreach inst [[[$start_db getChip] getBlock] getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![logic_cell $master]} continue
            incr instances
            dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
        }
        set added 0
        set resized 0
        set moved 0
        set present {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![logic_cell $master]} continue
            set name [$inst getName]
            dict set present $name 1
            if {![dict exists $start $name]} { incr added; continue }
            lassign [dict get $start $name] start_master start_location start_orient
            if {$start_master ne [$master getName]} { incr resized }
            if {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} { incr moved }
        }
        set removed 0
        dict for {name state} $start { if {![dict exists $present $name]} { incr removed } }
        set changed [expr {$added + $removed + $resized + $moved}]
        set allowed [expr {int($limit(eco_share) * $instances)}]
        target "ECO cells" [format "%d: %d new, %d removed, %d resized, %d moved" $changed $added $removed $resized $moved] \
            [format "at most %d (%s of %d)" $allowed [percent $limit(eco_share)] $instances] \
            [expr {$changed <= $allowed}]
    }

    finish
}

# ============================================================================
# Timing session, one mode and one corner
# ============================================================================
# Only one corner is loaded, since get_property gives the worst over the
# loaded corners.
load_design $::env(DB) [list $corner]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "time unit is not 1 ps" }

set spef $out_dir/$design.spef
if {![file exists $spef]} {
    unmeasured "timing $session" "-" "no parasitics at $spef: run the layout session first"
    finish
}
read_spef $spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints $::env(SDC) $mode
set_propagated_clock [all_clocks]
# Loads set after a SPEF is read are timed wrongly until it is read again.
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Midway between the early and the late rising edge
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc clock_names {pin} { lmap clock [get_property $pin clocks] { get_name $clock } }

proc stats {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean]
}

# Clock pins of the registers that a port or pin reaches (toward fanout) or
# that reach it (toward fanin)
proc registers_beside {object toward} {
    set found {}
    if {$toward eq "fanout"} {
        foreach end [get_fanout -from $object -endpoints_only -flat] {
            if {[$end is_top_level_port]} continue
            foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
                if {[get_property $pin is_register_clock]} { dict set found [get_full_name $pin] $pin }
            }
        }
    } else {
        foreach start [get_fanin -to $object -startpoints_only -flat] {
            if {![$start is_top_level_port] && [get_property $start is_register_clock]} {
                dict set found [get_full_name $start] $start
            }
        }
    }
    return [dict values $found]
}

# ----------------------------------------------------------------------------
# Clock arrival at registers and SRAMs
# ----------------------------------------------------------------------------
# Clock gates hold a latch but are no sinks of the tree.
if {$mode eq "func"} {
    set register_arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        foreach clock [clock_names $pin] { dict lappend register_arrivals $clock [arrival $pin] }
    }
    set sram_arrivals {}
    set unclocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set pin [sta::find_pin "[$inst getName]/clk"]
        if {$pin eq "NULL" || ![llength [clock_names $pin]]} {
            lappend unclocked [$inst getName]
            continue
        }
        foreach clock [clock_names $pin] { dict lappend sram_arrivals $clock [list [$inst getName] [arrival $pin]] }
    }

    set sram_limit [format "%.0f to %.0f ps early" {*}$limit(sram_lead_ps)]
    if {![dict size $register_arrivals]} {
        unmeasured "clock arrival" "-" "no register clock pin on a propagated clock"
    }
    if {[llength $unclocked]} {
        unmeasured "SRAM clock lead" $sram_limit "SRAMs on no clock: [join $unclocked {, }]"
    }
    dict for {clock values} $register_arrivals {
        lassign [stats $values] low high mean
        figure "registers $clock" [format "%d, %.1f to %.1f ps, mean %.1f" [llength $values] $low $high $mean]
        figure "register skew $clock" [format "%.1f ps" [expr {$high - $low}]]
        if {![dict exists $sram_arrivals $clock]} continue
        set leads [lmap item [dict get $sram_arrivals $clock] { expr {$mean - [lindex $item 1]} }]
        lassign [stats [lmap item [dict get $sram_arrivals $clock] { lindex $item 1 }]] sram_low sram_high sram_mean
        figure "SRAMs $clock" [format "%d, %.1f to %.1f ps, mean %.1f" [llength $leads] $sram_low $sram_high $sram_mean]
        lassign [stats $leads] lead_low lead_high
        lassign $limit(sram_lead_ps) low_limit high_limit
        # The early SRAM clock serves the read paths, which bind at SS, so the
        # lead is judged at the slow corner and only shown at the fast one.
        if {$corner eq "slow"} {
            target "SRAM clock lead $clock" [format "%.1f to %.1f ps before registers" $lead_low $lead_high] \
                $sram_limit [expr {$lead_low >= $low_limit && $lead_high <= $high_limit}]
        } else {
            figure "SRAM clock lead $clock" [format "%.1f to %.1f ps before registers" $lead_low $lead_high]
        }
    }
    if {![dict size $sram_arrivals]} {
        unmeasured "SRAM clock lead" $sram_limit "no SRAM clock pin on a clock"
    }

    # ------------------------------------------------------------------------
    # Lane boundary registers
    # ------------------------------------------------------------------------
    set blocks [hardened_blocks $block]

    if {![llength $blocks]} {
        # A hardened level: clock arrival at the registers behind each port,
        # counted from the loads of its clock port, for the level above.
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
        }
        set roots {}
        foreach port $clock_ports {
            foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
                lappend roots [arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            }
        }
        set port_arrivals {}
        if {[llength $roots]} {
            set root [tcl::mathfunc::min {*}$roots]
            foreach port [get_ports *] {
                set port_name [get_full_name $port]
                set direction [get_property $port direction]
                if {$port_name in $clock_ports || $port_name in $boundary_skip || $direction ni {input output}} continue
                set toward [expr {$direction eq "input" ? "fanout" : "fanin"}]
                set times [lmap pin [registers_beside $port $toward] { expr {[arrival $pin] - $root} }]
                if {[llength $times]} { dict set port_arrivals $port_name [lrange [stats $times] 0 1] }
            }
        }
        if {![dict size $port_arrivals]} {
            unmeasured "port registers" "-" "no port registers or no clock port loads"
        } else {
            set all [concat {*}[dict values $port_arrivals]]
            figure "port registers" [format "%d ports, %.1f to %.1f ps after clock port" \
                [dict size $port_arrivals] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
            set out [open $out_dir/boundary_$corner.tcl w]
            puts $out [list set port_arrivals($corner) $port_arrivals]
            close $out
        }
    } else {
        # The top: each register on a path to or from a lane pin against the
        # lane's registers behind that pin, at the lane's own clock arrival.
        set name "lane boundary skew $corner"
        set limit_text [format "within %.0f ps" $limit(boundary_ps)]
        set figures ""
        if {[info exists ::env(BLOCK_CLOCK)]} { set figures $::env(BLOCK_CLOCK)/boundary_$corner.tcl }
        if {$figures eq "" || ![file exists $figures]} {
            unmeasured $name $limit_text "no lane port register figures (BLOCK_CLOCK/boundary_$corner.tcl)"
        } else {
            source $figures
            set inside $port_arrivals($corner)
            set pairs 0
            set worst 0.0
            set worst_pair ""
            set unknown {}
            foreach lane $blocks {
                set lane_name [$lane getName]
                set lane_pins [get_pins -of_objects [sta::find_instance $lane_name]]
                set lane_clock ""
                foreach pin $lane_pins { if {[llength [clock_names $pin]]} { set lane_clock $pin } }
                if {$lane_clock eq ""} {
                    lappend unknown "$lane_name/clock"
                    continue
                }
                set lane_arrival [arrival $lane_clock]
                foreach pin $lane_pins {
                    set port [get_property $pin name]
                    set direction [get_property $pin direction]
                    if {$pin eq $lane_clock || $port in $boundary_skip || $direction ni {input output}} continue
                    set toward [expr {$direction eq "input" ? "fanin" : "fanout"}]
                    set top_pins [registers_beside $pin $toward]
                    if {![llength $top_pins]} continue
                    if {![dict exists $inside $port]} {
                        lappend unknown "$lane_name/$port"
                        continue
                    }
                    lassign [dict get $inside $port] inside_low inside_high
                    foreach top_pin $top_pins {
                        set offset [expr {[arrival $top_pin] - $lane_arrival}]
                        set skew [expr {max(abs($offset - $inside_low), abs($offset - $inside_high))}]
                        incr pairs
                        if {$skew > $worst} {
                            set worst $skew
                            set worst_pair "[get_full_name $top_pin] and $lane_name/$port"
                        }
                    }
                }
            }
            if {[llength $unknown]} {
                unmeasured $name $limit_text "no lane figures for [llength $unknown] pins: [lrange $unknown 0 4]"
            } elseif {!$pairs} {
                unmeasured $name $limit_text "no register found on a lane path"
            } else {
                target $name [format "%.1f ps worst of %d pairs" $worst $pairs] $limit_text \
                    [expr {$worst <= $limit(boundary_ps)}]
                note "worst: $worst_pair"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# With START_DB, the database is the ECO revision of that base database. The
# revision's SDC sets its slew limit and hold uncertainty, and every pin
# over the limit, on the clock tree too, or endpoint that fails hold is a
# miss that the ECO left. The tree is frozen, so a tree pin over the limit
# is the base revision's to mend.
if {[info exists ::env(START_DB)]} {
    set slow_pins 0
    set slow_tree_pins 0
    if {![info exists ::signal_slew]} { error "the SDC sets no signal_slew" }
    set slew_limit $::signal_slew
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] > $slew_limit} {
            incr slow_pins
            if {[llength [get_property $pin clocks]]} { incr slow_tree_pins }
        }
    }
    set hold_endpoints [sta::endpoint_violation_count min]
    set setup_endpoints [sta::endpoint_violation_count max]
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
        > $out_dir/eco_hold_$session.rpt
    target "ECO limits $session" \
        [format "%d slew pins (%d clock), %d hold and %d setup ends" $slow_pins $slow_tree_pins \
             $hold_endpoints $setup_endpoints] \
        [format "at most %d" $limit(eco_misses)] [expr {$slow_pins + $hold_endpoints + $setup_endpoints <= $limit(eco_misses)}]
}

finish
