yosys -import

set flow_dir [file dirname [info script]]
set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$block/setup.tcl

# LIBRARIES
set cell_libs {}
foreach vt $vt_list {
    lappend cell_libs {*}[kit_liberty $vt SS]
}
set flop_lib [lindex [kit_liberty [lindex $vt_list 0] SS] end]
foreach lib [concat $cell_libs [lmap vt $extra_vts {lindex [kit_liberty $vt SS] end}]] {
    read_liberty -lib $lib
}
foreach macro [concat $kit_macros $referenced_macros] {
    read_liberty -lib [kit_macro_liberty $macro]
}

# ELABORATION
set rtl_files [lsort [glob $::env(RTL_DIR)/rim_*.sv]]
set package [lsearch -inline $rtl_files */rim_pkg.sv]
set rtl_files [concat $package [lsearch -all -inline -not $rtl_files */rim_pkg.sv]]
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach module $black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# COARSE
# Every module keeps its hierarchy, so that placement regions and the spare density
# can find the tracker and the subtract stage by instance path.
synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
splitnets
yosys rename -wire "t:\$_*DFF*"

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_tag([lindex $vt_list 0])"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge

set tie_tag $vt_tag([lindex $vt_list 0])
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L
insbuf -buf BUFx2_ASAP7_75t_$tie_tag A Y

# REPORTS
tee -o $out_dir/reports/synth_check.txt check
set stat_args {}
foreach lib $cell_libs {
    lappend stat_args -liberty $lib
}
foreach macro $kit_macros {
    lappend stat_args -liberty [kit_macro_liberty $macro]
}
tee -o $out_dir/reports/synth_stat.txt stat -top $design {*}$stat_args
check -assert -mapped

# Written under another name and renamed, so that a stop leaves no netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
