# ============================================================================
# jd_top.sdc  Detector top constraints, func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# func and shift are the sign-off modes. The flow runs flow mode, which is func
# with scan_en and test_mode left free so that shift paths get hold repair.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
set shift [expr {$mode eq "shift"}]

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------
# The base revision holds 5 ps of hold uncertainty and 120 ps of signal slew;
# the ECO revision, which the ECO script makes from the routed base database,
# holds 10 ps and 90 ps. Sign-off sets SIGNOFF_REVISION, the flow sdc_revision.
set revision base
if {[info exists ::SIGNOFF_REVISION]} {
    set revision $::SIGNOFF_REVISION
} elseif {[info exists ::sdc_revision]} {
    set revision $::sdc_revision
}
if {$revision ni {base eco}} { error "unknown revision $revision" }
set hold_uncertainty [expr {$revision eq "eco" ? 10 : 5}]
set signal_slew      [expr {$revision eq "eco" ? 90 : 120}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [expr {$shift ? 10000.0 : 1111.1}]
set fe_period   [expr {$shift ? 10000.0 : 2034.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk   -period $fe_period   [get_ports fe_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fe_clk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks {core_clk fe_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
set test_ports [get_ports {scan_en test_mode}]
if {$mode eq "func"} {
    # Functional mode: scan shift and test mode are off
    set_case_analysis 0 $test_ports
} elseif {$shift} {
    # Shift mode: scan_en and test_mode are held high by the tester
    set_case_analysis 1 $test_ports
}

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition $signal_slew [current_design]
set_max_transition 60  -clock_path [all_clocks]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
if {[info commands at_mean_arrival] eq ""} { source /opt/signoff/sdc.tcl }
set core [at_mean_arrival core_clk]
set fe   [at_mean_arrival fe_clk]

proc port_budget {clock budget patterns} {
    set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay  {*}$clock -max $budget $inputs
        set_input_delay  {*}$clock -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0       $outputs
    }
}

set functional [get_ports {chip_* sig_* llr_*}]

# Antenna front end, on fe_clk
port_budget $fe 900 chip_*

# Configuration and LLR streams, on core_clk
port_budget $core 500 sig_*
port_budget $core 555 llr_*

if {$shift} {
    # Shift mode: the stream ports carry nothing while the chains shift
    set_false_path -from $functional
    set_false_path -to   $functional
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain 3 holds the fe_clk flops, every other chain core_clk flops.
set scan_ports [get_ports {scan_in* scan_out*}]
port_budget $core 2000 {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
port_budget $core 2000 {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6]
                        scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
port_budget $fe   2000 {scan_in[3] scan_out[3]}

if {$mode eq "func"} {
    # Functional mode: the chains carry nothing, so no path starts at scan_in
    # or ends at scan_out
    set_false_path -from $scan_ports
    set_false_path -to   $scan_ports
} elseif {$mode eq "flow"} {
    port_budget $core 333.3 {scan_en test_mode}
    # Flow mode only: shift runs at 10 ns and the test controls are static
    # during a test, so these paths are timed for hold alone
    set_false_path -setup -from [concat $scan_ports $test_ports]
    set_false_path -setup -to   $scan_ports
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports {core_rst_n fe_rst_n}]
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fe   0 [get_ports fe_rst_n]

# Both resets are asynchronous and only clear reset synchronizers in either
# domain. Assertion is bounded to one 900 MHz period, release is synchronized.
set_max_delay 1111.1 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# fe_clk and core_clk crossings
# ----------------------------------------------------------------------------
# The FIFO's Gray pointers cross through two-flop synchronizers and its data
# is read only under a synchronized write pointer. Every crossing is bounded
# to one 900 MHz period, datapath only, in both modes, so pointer bits stay
# within one cycle of each other and data settles before the pointer that
# releases it.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
