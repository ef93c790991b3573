# ============================================================================
# common.tcl  Libraries, corners and shared settings
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set design       $::env(DESIGN)
set num_threads  [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# The first flavour gives the flops, taps and clock buffers.
set vt_list  {L R SL}
set vt_first [lindex $vt_list 0]

# ----------------------------------------------------------------------------
# Standard cells by corner
# ----------------------------------------------------------------------------
set corner_tag(slow)    SS
set corner_tag(fast)    FF
set corner_tag(typical) TT

proc cell_libs {corner} {
    global lib_dir vt_list corner_tag
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vt_list {
        set flavour [dict get {L LVT R RVT SL SLVT} $vt]
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    return $files
}

set cell_lefs {}
foreach vt $vt_list { lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The fakeram views are typical only and serve every corner.
set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram_256x128}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_libs $lib_dir/$master.lib
    lappend sram_lefs $lef_dir/$master.lef
}

# ----------------------------------------------------------------------------
# Cell selection
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and swaps to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_cell_hi   TIEHIx1_ASAP7_75t_$vt_first
set tie_cell_lo   TIELOx1_ASAP7_75t_$vt_first
set tap_cell      TAPCELL_ASAP7_75t_$vt_first
set buffer_cell   BUFx2_ASAP7_75t_$vt_first
set clock_gate    ICGx1_ASAP7_75t_$vt_first
set site_name     asap7sc7p5t

# ----------------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------------
# Every hardened block below this level, by LEF and per-corner Liberty.
set block_views {}
if {[info exists ::env(BLOCK_VIEWS)]} { set block_views $::env(BLOCK_VIEWS) }

proc read_physical {} {
    global tech_lef cell_lefs sram_lefs block_views
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
    foreach {lef slow fast} $block_views { read_lef $lef }
}

proc read_timing {{corners {slow fast}}} {
    global sram_libs block_views
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libs $corner] $sram_libs] { read_liberty -corner $corner $lib }
    }
    foreach {lef slow fast} $block_views {
        foreach corner $corners { read_liberty -corner $corner [set $corner] }
    }
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # M5 carries the clock trunks, not the platform's average of 51 ohm/um.
    set_wire_rc -clock -layer M5
    # A level whose nets are mostly long estimates them on a mid layer.
    if {[info exists ::signal_wire_layer]} { set_wire_rc -signal -layer $::signal_wire_layer }
}

proc load_design {odb {corners {slow fast}}} {
    global num_threads
    set_thread_count $num_threads
    read_timing $corners
    read_db $odb
    set_parasitics
}
