source [file join [file dirname [info script]] eco_common.tcl]

# ECO ON THE ROUTED DATABASE: DETAILED ROUTE AGAIN
# After a DRT-1231 stop, flow/eco.tcl (or an earlier attempt here) saved the
# round's database with the stopping pin's net unrouted, and the changed nets,
# the wire sizes before the repair and the cleared pins in a Tcl file beside
# it (eco_hand_over in flow/eco_common.tcl). This session reads both, routes
# in detail, and ends the round as flow/eco.tcl would.
set attempt $::env(ECO_ATTEMPT)
puts "eco: round $eco_round, detailed route attempt $attempt in a session of its own"
source $build_dir/$round_database.retry.tcl
open_stage $round_database.retry
define_process_corner -ext_model_index 0 X
set db_block [ord::get_db_block]
set touched {}
foreach name $touched_names {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        error "eco: changed net $name is not in the saved database"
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
    error "eco: [llength $unguided] unrouted nets have no route guides in the saved database: [lrange $unguided 0 9]"
}
set pin [eco_detailed_route]
if {$pin ne {}} {
    eco_hand_over $pin $attempt
} else {
    file delete $build_dir/$round_database.retry.odb $build_dir/$round_database.retry.tcl
    source $flow_dir/eco_finish.tcl
}
