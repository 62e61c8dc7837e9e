yosys -import

# A net with two drivers is an RTL fault, not something to resolve silently.
logger -werror "multiple conflicting drivers" -werror "Driver-driver conflict"

# INPUTS
set top grunion_vru
set batch [expr {[info exists ::env(BATCH)] ? $::env(BATCH) : 16}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$top"}]
if {![info exists ::env(RTL_FILES)] || [llength $::env(RTL_FILES)] == 0} {
    error "RTL_FILES names no source file"
}
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

# ABC can hang on a long TMPDIR where TERM is unset, as in CI.
set ::env(TMPDIR) /tmp

# LIBRARIES
# Slow corner only. Flops and tie cells come from LVT, and ABC chooses
# between LVT and SLVT logic by delay. The RVT sequential library is read for
# the ICG cells that the RTL and clockgate name.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz}
set lvt_seq $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set rvt_seq $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT SLVT} {
    foreach group $groups {
        lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set macro_libs {}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
    lappend macro_libs $lib_dir/$macro.lib
}
set cell_libs [concat $lvt_seq $logic_libs $rvt_seq]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib $lib
}

# Platform exclusions, plus the Q-output flops, which have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --threads 1 --ignore-assertions --keep-hierarchy \
    --top $top -G BATCH=$batch {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# REGISTER ARRAYS
# Arrays become flops word by word before synth can merge their write ports
# into one wider word. A widened array names its second word's flops after
# the first (buffer_data[0][256] for buffer_data[1][0]), and the sign-off's
# RTL proof then cannot pair them with the RTL's registers.
yosys proc
flatten
memory -nowiden

# GENERIC SYNTHESIS
# ABC runs once, below, against the cell libraries.
synth -top $top -flatten -noabc
delete t:\$scopeinfo
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_*DFF*
select -assert-none t:\$_DLATCH* t:\$_SR_* t:\$_DLATCHSR*

# LEAF CLOCK GATES
# Reset-over-enable flops are rewritten as enable-over-reset with the reset
# folded into the enable, so that they can be gated too and a closed gate
# never hides a reset.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01 -cell \$_DFFE_PP_ 01 -cell \$_DFFE_NP_ 01 \
    -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01 -cell \$_DFF_PN?_ 01 -cell \$_DFFSR_PNN_ 01
opt_merge
opt_clean

# Flops whose enable follows vd_ready, pa_ready or m_axi_arready in the same
# cycle keep their enable as a data mux and get no leaf gate. A gate's clock
# pin sees the edge one subtree earlier than its flops, so these late inputs
# (320 to 400 ps into the cycle) missed the gates' enable setup by up to
# 127 ps after the tree of run 005, where the flops themselves had room.
# The cone stops at flop outputs and macro read ports.
select -set ready_cone w:vd_ready w:pa_ready w:m_axi_arready %u %u %co*:-\[Q,rd_out\]
select -set ready_flops @ready_cone %co1:+\[E\] t:\$_DFFE_* t:\$_SDFFCE_* %u %i
select -assert-min 1 @ready_flops
select -count @ready_flops
dffunmap @ready_flops
select -assert-none @ready_flops t:\$_DFFE_* t:\$_SDFFCE_* %u %i
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLIP-FLOPS
dfflibmap -liberty $lvt_seq {*}$dont_use_args
opt -purge

# LOGIC MAPPING
# The target is the logic share of one gclk stage at the slow corner, not the
# whole period: 888.9 ps less uncertainty, skew, derate and flop overhead.
set abc_target 635
set constraints $out_dir/1_synth.abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
setundef -zero
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -D $abc_target -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST CLEAN-UP
splitnets
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# STAGE CHECKS
select -assert-none t:\$*
select -assert-none t:DHL* t:DLL*
select -assert-none t:DFFHQx4_* t:DFFLQx4_*
check -assert -mapped

# OUTPUTS
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/1_synth.stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
