source [file join [file dirname [info script]] lib.tcl]

# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_db $build_dir/6_dpl.odb
read_timing_views [list $corner]
set ::rim_abstract_view 1
read_constraints func
set_parasitics_model
estimate_parasitics -placement

# The SS session's LEF goes last, because make takes it as that session's end
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib.tmp
file rename -force $abstract_dir/${design}_$corner.lib.tmp $abstract_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef.tmp
    file rename -force $abstract_dir/$design.lef.tmp $abstract_dir/$design.lef
}
