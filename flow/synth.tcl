# ============================================================================
# synth.tcl  Yosys synthesis at the slow corner
# ============================================================================

yosys -import
source [file dirname [info script]]/common.tcl

set out_dir $::env(OUT_DIR)
set slow_libs [concat [cell_libs slow] $sram_libs]

# ----------------------------------------------------------------------------
# Libraries as black boxes
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# A block is elaborated from its RTL and emptied, so that it keeps its ports
# and its instances carry no parameters, which the netlist readers refuse.
set slang_args [list -D SYNTHESIS --ignore-assertions --compat=vcs]
foreach block $::env(BLOCKS) {
    read_slang {*}$slang_args --top $block {*}$::env(BLOCK_FILES)
    blackbox $block
    delete A:blackbox %n
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
read_slang {*}$slang_args --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Arrays of registers become flops here, one memory for each array as it is
# written, before the generic synthesis can merge their write ports into
# wider words. After that merge the flops of an array of 16 by 6 bits were
# named as 2 words of 48 bits, and sign-off's rtl check, which names them by
# the array's own words, paired 1,158 of the lane's registers with nothing
# and found 1,542 whose next state differed (whole run of runs/r22). State
# machines keep the encoding of the RTL (-nofsm below) for the same reason:
# the recoded traceback phase left 360 registers unpaired or differing.
yosys proc -norom
flatten -noscopeinfo
opt_expr -keepdc
opt_clean
memory_collect
memory_map

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No full-adder map: with the stock FAx1 and HAxp5 the lane's worst path
# came out 200 ps longer for 2% less area.
synth -flatten -nofsm -top $design -noabc -run :fine
synth -top $design -noabc -run fine:
chformal -remove
delete t:\$print
# Each flop takes the name of the bit it drives, as the RTL register's, so
# that sign-off's rtl check can pair them: without splitnets a flop on one
# bit of a vector kept a generated name, and 1,532 of 6,770 final registers
# were left unmatched (runs/r15). (renames is Yosys's rename under Tcl.)
splitnets
renames -wire t:*DFF*
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Flops and latches
# ----------------------------------------------------------------------------
# Clock gates are instantiated in the RTL, each with scan_en as test enable.
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
techmap -map $platform_dir/yoSys/cells_latch_$vt_first.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $vt_first]_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Mapping for delay
# ----------------------------------------------------------------------------
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.898"
close $file

set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_cell_hi H -locell {*}$tie_cell_lo L
insbuf -buf {*}$buffer_cell A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/check.rpt check
tee -o $out_dir/stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
