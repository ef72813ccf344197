source [file join [file dirname [info script]] ../flow/lib.tcl]
source [file join [file dirname [info script]] b0_routing.tcl]

# B0 ECO: DETAILED ROUTE AGAIN
# After a DRT-1231 stop, eco/b0_eco.tcl (or an earlier attempt here) saved the
# database with the stopping pin's net unrouted, and the rewired nets, the
# wire sizes before the ECO and the cleared pins in a Tcl file beside it. This
# session reads both, routes in detail, and ends the stage as eco/b0_eco.tcl
# would.
set ::clock_tree_built 1
set attempt $::env(B0_ATTEMPT)
puts "b0: detailed route attempt $attempt in a session of its own"
source $build_dir/10_eco.retry.tcl
read_db $build_dir/10_eco.retry.odb
read_timing_views
set_parasitics_model
set db_block [ord::get_db_block]
set touched {}
foreach name $touched_names {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        error "b0: rewired net $name is not in the saved database"
    }
    dict set touched $name $net
}
# The router takes each net's route guides from the database; a net that has
# none would be left unrouted.
set unguided {}
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "b0: [llength $unguided] unrouted nets have no route guides in the saved database: [lrange $unguided 0 9]"
}
set pin [b0_detailed_route]
if {$pin ne {}} {
    b0_hand_over $pin $attempt
} else {
    file delete $build_dir/10_eco.retry.odb $build_dir/10_eco.retry.tcl
    source $b0_dir/b0_finish.tcl
}
