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
    default {
        error "unknown fault $fault"
    }
}

if {!$failed} {
    puts "FAULT $fault: not caught"
    exit 1
}
puts "FAULT $fault: caught ($message)"
