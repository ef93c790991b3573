# ============================================================================
# faults.tcl  Each flow check must stop on its planted fault
# ============================================================================

# FAULT names the case, planted in a session of its own on the placed lane.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
set fault $::env(FAULT)

load_design $::env(IN_DB) slow
set block [ord::get_db_block]

switch $fault {
    unmatched {
        # A constraint on a port the lane does not have
        set sdc [file join $::env(OUT_DIR) unmatched.sdc]
        set file [open $sdc w]
        puts $file "source $::env(SDC)"
        puts $file "set_input_delay -clock core_clk 100 \[get_ports res_strobe\]"
        close $file
        set failed [catch {read_constraints $sdc} message]
    }
    unconstrained {
        # An output without its delay
        read_constraints $::env(SDC)
        unset_output_delay -clock core_clk [get_ports job_done]
        set failed [catch {check_endpoints} message]
    }
    macro {
        # An SRAM moved onto its neighbour
        set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
        lassign [[lindex $srams 0] getLocation] x y
        [lindex $srams 1] setPlacementStatus PLACED
        [lindex $srams 1] setLocation [expr {$x + 1000}] $y
        [lindex $srams 1] setPlacementStatus FIRM
        set failed [catch {check_macros} message]
    }
    supply {
        # One cell's ground pin left open
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                [$inst findITerm VSS] disconnect
                break
            }
        }
        set failed [catch {check_supplies 0} message]
    }
    scan_order {
        # Each chain restitched in the order of the stitch script before its
        # fix: sorted by band, then by position along the band, which leaves
        # the order to x alone
        source [file dirname [info script]]/settings_$::env(DESIGN).tcl
        set band [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
        foreach chain [dict keys $scan_chains] {
            set port [$block findBTerm "scan_in\[$chain\]"]
            set keyed {}
            set flop [scan_next_flop [$port getNet]]
            while {$flop ne "" && [llength $keyed] < 100000} {
                lassign [$flop getLocation] x y
                set row [expr {$y / $band}]
                lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
                set flop [scan_next_flop [[$flop findITerm QN] getNet]]
            }
            set net [$port getNet]
            foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
                set inst [lindex $item 2]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
            }
        }
        set failed [catch {check_scan_hops $scan_chains 10.8} message]
    }
    annotation {
        # A view's session that times the lane without parasitics
        source [file dirname [info script]]/annotation.tcl
        read_constraints $::env(SDC) model
        set failed [catch {check_annotation} message]
    }
    default {
        error "unknown fault $fault"
    }
}

if {!$failed} {
    puts "FAULT $fault: not caught"
    exit 1
}
puts "FAULT $fault: caught ($message)"
