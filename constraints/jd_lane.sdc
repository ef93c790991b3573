# ============================================================================
# jd_lane.sdc  Detector lane constraints, func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# func and shift are the sign-off modes. The flow runs flow mode, which is func
# with scan_en and test_mode left free so that shift paths get hold repair, and
# model mode, which is func without input drivers for the timing views.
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
# core_clk
# ----------------------------------------------------------------------------
set core_period [expr {$shift ? 10000.0 : 1111.1}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks core_clk]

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
if {$mode ne "model"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition $signal_slew [current_design]
set_max_transition 60  -clock_path [all_clocks]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Lane ports on core_clk
# ----------------------------------------------------------------------------
if {[info commands at_mean_arrival] eq ""} { source /opt/signoff/sdc.tcl }
set core [at_mean_arrival core_clk]

# Every data port is registered on both sides of the boundary. The top's side
# of each port path, its flop and the wire, is given 666.7 ps, 60% of the
# 1,111.1 ps period, as input or output delay, and 444.4 ps (40%) are left
# inside the lane. Shift mode keeps the same budgets.
set boundary 666.7
set data_in  [get_ports {res_valid res_data* cor_ready sig_valid sig_data* sig_addr* sig_bank
                         job_valid job_active job_buffer job_*_base* job_sf* job_shift* job_field
                         job_first job_zero_apriori ext_ready apr_valid apr_addr* apr_data*}]
set data_out [get_ports {res_ready cor_valid cor_data* sig_ready job_ready job_done
                         ext_valid ext_data* ext_last apr_ready}]
set_input_delay  {*}$core -max $boundary $data_in
set_input_delay  {*}$core -min 0         $data_in
set_output_delay {*}$core -max $boundary $data_out
set_output_delay {*}$core -min 0         $data_out

# rst_n leaves a register beside the lane and fans out inside it, so it is
# given 333.3 ps (30% of the period) outside and 777.8 ps (70%) inside.
set_input_delay {*}$core -max 333.3 [get_ports rst_n]
set_input_delay {*}$core -min 0     [get_ports rst_n]

if {$shift} {
    # Shift mode: the data ports and rst_n carry nothing while the chains shift
    set_false_path -from [concat $data_in [get_ports rst_n]]
    set_false_path -to   $data_out
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_ports [get_ports {scan_in* scan_out*}]
set_input_delay  {*}$core -max $boundary [get_ports scan_in*]
set_input_delay  {*}$core -min 0         [get_ports scan_in*]
set_output_delay {*}$core -max $boundary [get_ports scan_out*]
set_output_delay {*}$core -min 0         [get_ports scan_out*]

if {$mode eq "func"} {
    # Functional mode: the chains carry nothing, so no path starts at scan_in
    # or ends at scan_out
    set_false_path -from $scan_ports
    set_false_path -to   $scan_ports
} elseif {$mode eq "flow"} {
    set_input_delay {*}$core -max 333.3 $test_ports
    set_input_delay {*}$core -min 0     $test_ports
    # Flow mode only: the test controls are static during a test, so their
    # paths are timed for hold alone
    set_false_path -setup -from $test_ports
}
