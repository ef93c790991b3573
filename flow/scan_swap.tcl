# ============================================================================
# scan_swap.tcl  Swap flops for scan flops and tie test enables
# ============================================================================

source [file dirname [info script]]/common.tcl
set out_dir $::env(OUT_DIR)

set_thread_count $num_threads
suppress_message STA 1212
read_physical
foreach lib [concat [cell_libs slow] $sram_libs] { read_liberty $lib }
foreach {lef slow fast} $block_views { read_liberty $slow }
read_verilog $::env(NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell count and area by flavour
# ----------------------------------------------------------------------------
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
}

file delete $out_dir/flavours.rpt
report_flavours "synthesized netlist" $out_dir/flavours.rpt

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# SDFH has QN only, as DFFHQN has, so the function is kept and chains invert.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# A gate whose test enable synthesis tied low would stop the shift clock.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$tied} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "clock gates with a tied test enable: $gates"

# ----------------------------------------------------------------------------
# Remaining plain flops
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![$master isBlock]} {
        lappend plain "[$master getName] [$inst getName]"
    }
}
set out [open $out_dir/plain_flops.rpt w]
puts $out [join $plain \n]
close $out
puts "plain flops: [llength $plain]"

report_flavours "scan netlist" $out_dir/flavours.rpt
write_db $out_dir/$design.odb
