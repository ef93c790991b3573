# ============================================================================
# flat_timing.tcl  Flat setup and hold of the top and its lanes
# ============================================================================

# Netlists, parasitics, SDC, CORNER, SIGNOFF_MODE and OUT_DIR come from the
# environment. One corner a session: with several loaded, delays mix.

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/checks.tcl
set corner  $::env(CORNER)
set mode    $::env(SIGNOFF_MODE)
set out_dir $::env(OUT_DIR)
set top     jd_top
set lane    jd_lane
set session ${mode}_$corner
file mkdir $out_dir

# Register pairs across a lane pin (ps), the reset and the static test
# controls aside as in the layout check. A fault run lowers the limit.
set boundary_limit [expr {[info exists ::env(BOUNDARY_LIMIT)] ? $::env(BOUNDARY_LIMIT) : 20.0}]
set boundary_skip  {rst_n scan_en test_mode}

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC} {
    if {![file exists $::env($name)]} { error "$name: no file $::env($name)" }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib [concat [cell_libs $corner] $sram_libs] { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

# A cell that the libraries lack would be linked as an empty black box.
set untimed {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict incr untimed $master }
}
if {[dict size $untimed]} { error "cells without a timing model: $untimed" }

set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $lane} { lappend lanes [get_full_name $cell] }
}
if {![llength $lanes]} { error "$top holds no $lane instance" }
puts "lanes: [join $lanes {, }]"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The lane's SPEF is read once for each copy, under that copy's path.
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach instance $::lanes { read_spef -path $instance $::env(LANE_SPEF) }
}

read_parasitics
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints $::env(SDC) $mode
set_propagated_clock [all_clocks]

# The top's SDC derates only its own SRAMs by 10%. The lane's SRAMs have a
# typical view alone too, so they get the lane's derate here.
set lane_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late  1.10 -cell_delay $lane_srams

# Loads set after a SPEF is read are timed wrongly until it is read again.
read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver with no load (an unused output, a dummy clock load) has no
# parasitics and needs none. Every other driver must be annotated up to each
# of its loads. The report lists drivers one space in and, for a partly
# annotated driver, the loads it misses two spaces in.
proc loaded_unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set out [open $::out_dir/annotation_$::session.rpt w]
    puts $out $text
    close $out
    set found {}
    set sections 0
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partly]} {
            incr sections
            set partial [expr {$partly ne ""}]
        } elseif {[string trim $line] eq ""} {
            continue
        } elseif {$sections && [regexp {^ (\S+)$} $line -> name]} {
            if {$partial} {
                lappend found $name
                continue
            }
            set pin [sta::find_pin $name]
            set net [expr {$pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
            if {$pin eq "NULL" || $net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
                lappend found $name
            }
        } elseif {!$partial || ![regexp {^  \S+$} $line]} {
            error "annotation report line not understood: $line"
        }
    }
    if {$sections != 2} { error "annotation report not understood" }
    return $found
}

set unannotated [loaded_unannotated]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set report $out_dir/flat_$session.rpt
set out [open $report w]
puts $out "flat timing $top with [llength $lanes] copies of $lane, mode $mode, corner $corner"
puts $out "top:  $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts $out "lane: $::env(LANE_NETLIST), $::env(LANE_SPEF)"
close $out

set failed 0
set lines {}
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    if {$slack > 1e20} {
        lappend lines [format "%-6s %-6s %-5s %12s" $mode $corner $check "no path"]
        incr failed
        continue
    }
    set slack [sta::time_sta_ui $slack]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    lappend lines [format "%-6s %-6s %-5s worst %8.1f ps  TNS %10.1f ps  %6d failing endpoints  %s" \
        $mode $corner $check $slack $tns $count [expr {$slack < 0 ? "FAIL" : "PASS"}]]
    if {$slack < 0} { incr failed }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1 >> $report
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# ----------------------------------------------------------------------------
# Lane boundary registers
# ----------------------------------------------------------------------------
# Every register pair across a lane pin, each at its own clock arrival
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc register_arrivals {pins} {
    set found {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $other is_register_clock]} { dict set found [get_full_name $other] [arrival $other] }
        }
    }
    return [dict values $found]
}

if {$mode eq "func"} {
    set pairs 0
    set worst 0.0
    set worst_pin ""
    foreach instance $lanes {
        foreach pin [get_pins $instance/*] {
            set port [get_property $pin name]
            set direction [get_property $pin direction]
            if {$direction ni {input output} || $port in $boundary_skip} continue
            if {[llength [get_property $pin clocks]]} continue
            set starts [get_fanin -to $pin -startpoints_only -flat]
            set ends   [get_fanout -from $pin -endpoints_only -flat]
            set outer [register_arrivals [expr {$direction eq "input" ? $starts : $ends}]]
            set inner [register_arrivals [expr {$direction eq "input" ? $ends : $starts}]]
            if {![llength $outer] || ![llength $inner]} continue
            set skew [expr {max([tcl::mathfunc::max {*}$outer] - [tcl::mathfunc::min {*}$inner],
                                [tcl::mathfunc::max {*}$inner] - [tcl::mathfunc::min {*}$outer])}]
            incr pairs [expr {[llength $outer] * [llength $inner]}]
            if {$skew > $worst} {
                set worst $skew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {!$pairs} {
        lappend lines "$mode $corner: no register pair across a lane pin"
        incr failed
    } else {
        lappend lines [format "%-6s %-6s lane boundary skew %.1f ps worst of %d pairs, at %s (within %.0f ps)  %s" \
            $mode $corner $worst $pairs $worst_pin $boundary_limit [expr {$worst <= $boundary_limit ? "PASS" : "FAIL"}]]
        if {$worst > $boundary_limit} { incr failed }
    }
}

if {[llength $unannotated]} {
    lappend lines "$mode $corner: [llength $unannotated] drivers without parasitics: [lrange $unannotated 0 4]"
    incr failed
}

set out [open $report a]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if {$failed} {
    puts "flat_timing $session: FAIL"
    exit 1
}
puts "flat_timing $session: PASS"
exit 0
