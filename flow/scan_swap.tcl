# ============================================================================
# scan_swap.tcl  Scan flop swap and clock gate test enables
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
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
