# B0 ECO: DETAILED ROUTE AND ROUTING AGAIN IN A SESSION OF ITS OWN
# Procedures read by eco/b0_eco.tcl and eco/b0_route.tcl.
set b0_dir [file dirname [file normalize [info script]]]

# Runs the detailed router in this session. Returns an empty string when the
# router ends, and the pin of a DRT-1231 stop when it stops on one; any other
# stop is an error.
proc b0_detailed_route {} {
    global build_dir
    # The router's messages are read from a copy of its output, because the
    # log file gets them only when the session ends (R19 trial).
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $build_dir/reports/10_eco.drc.rpt -save_guide_updates -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$status} {
        return {}
    }
    set pin {}
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set pin $name
    }
    if {$pin eq {}} {
        error "b0: detailed routing stopped ($message)"
    }
    return $pin
}

# Clears the stopping pin's net, saves the database and the state that the
# end of the stage needs, and routes again in a new session.
proc b0_hand_over {pin attempt} {
    global build_dir b0_dir touched wires_before cleared started
    set db_block [ord::get_db_block]
    if {[dict exists $cleared $pin] || $attempt >= 4} {
        error "b0: detailed routing stopped at $pin again, attempt $attempt"
    }
    set split [string last / $pin]
    set inst [$db_block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "b0: detailed routing stopped at $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set cleared $pin [$net getName]
    set next [expr {$attempt + 1}]
    puts "b0: DRT-1231 at $pin, wires of [$net getName] removed, routing again in a session of its own (log 10_eco.route$next.log)"
    set handle [open $build_dir/10_eco.retry.tcl.tmp w]
    puts $handle "# Written by eco/b0_eco.tcl or eco/b0_route.tcl for the next routing attempt"
    puts $handle [list set touched_names [dict keys $touched]]
    puts $handle [list set wires_before $wires_before]
    puts $handle [list set cleared $cleared]
    puts $handle [list set started $started]
    close $handle
    file rename -force $build_dir/10_eco.retry.tcl.tmp $build_dir/10_eco.retry.tcl
    save_stage 10_eco.retry
    exec env B0_ATTEMPT=$next openroad -threads [thread_count] -no_init -no_splash -exit \
        -log $build_dir/logs/10_eco.route$next.log $b0_dir/b0_route.tcl > /dev/null 2>@ stderr
}

