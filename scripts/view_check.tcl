set repo [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc in_repo {path} {
    return [file normalize [file join $::repo $path]]
}

proc fail {message} {
    puts stderr "view_check: $message"
    exit 2
}

proc need_file {path what} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$what $path is missing"
    }
    if {[file size $path] == 0} {
        fail "$what $path is empty"
    }
}

set level [setting LEVEL rim_partition]
if {$level ni {rim_partition rim_top}} {
    fail "unknown level $level"
}
set corners [setting CORNERS {SS TT FF}]
set default_references [expr {$level eq "rim_top" ? {own flat} : {own}}]
set references [setting REFERENCES $default_references]
set view_dir [in_repo [setting VIEW_DIR build/$level/final]]
set final_dir [in_repo [setting FINAL_DIR build/$level/final]]
set partition_dir [in_repo [setting PARTITION_DIR build/rim_partition/final]]
set out_dir [in_repo [setting OUT_DIR build/view_check/$level]]
set constraints [in_repo [setting CONSTRAINTS constraints/$level/func.sdc]]
set threads [setting THREADS 2]
set tolerance_ps 0.5
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# LIBRARIES
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(KIT_LIB_DIR)]} {
    set ::env(KIT_LIB_DIR) $repo/build/kit/lib
}
source $repo/flow/kit.tcl
set vts {}
set macros {}
foreach block {rim_partition rim_top} {
    source $repo/flow/$block/setup.tcl
    foreach vt [concat $vt_list $extra_vts] {
        if {$vt ni $vts} { lappend vts $vt }
    }
    foreach macro [concat $kit_macros $referenced_macros] {
        if {$macro ni $macros} { lappend macros $macro }
    }
}

# PORTS OF THE LEVEL
# Port bits and directions from the declarations at the head of the routed
# netlist, {name direction} for every bit
proc netlist_ports {netlist module} {
    set handle [open $netlist r]
    set names {}
    set bits {}
    set state start
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set text [string trim $line]
        if {$state eq "start"} {
            if {[regexp "^module\\s+$module\\s*\\((.*)$" $text -> rest]} {
                set state list
                set text $rest
            } else {
                continue
            }
        }
        if {$state eq "list"} {
            set done [regexp {\);\s*$} $text]
            foreach name [split [string map {( {} ) {} ; {}} $text] ,] {
                if {[string trim $name] ne ""} { lappend names [string trim $name] }
            }
            if {$done} { set state declarations }
            continue
        }
        if {$text eq ""} continue
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;$} $text -> direction high low name]} {
            if {$name ni $names} {
                close $handle
                fail "$netlist line $number declares $name, which is not in the port list of $module"
            }
            if {$high eq ""} {
                lappend bits [list $name $direction]
            } else {
                set step [expr {$high >= $low ? -1 : 1}]
                for {set index $high} {$index != $low + $step} {incr index $step} {
                    lappend bits [list "$name\[$index\]" $direction]
                }
            }
            dict set declared $name [list $direction $high $low]
        } elseif {[regexp {^(wire|reg|[A-Za-z_\\])} $text]} {
            break
        } else {
            close $handle
            fail "$netlist line $number could not be read: $text"
        }
    }
    close $handle
    if {$state ne "declarations"} {
        fail "$netlist has no module $module"
    }
    foreach name $names {
        if {![info exists declared] || ![dict exists $declared $name]} {
            fail "$netlist: port $name of $module has no declaration"
        }
    }
    return [list $bits $declared]
}

# A module of the same ports holding the view as one instance, u_view
proc write_wrapper {path module cell declared} {
    set lines {}
    lappend lines "module $module ([join [dict keys $declared] {, }]);"
    set connections {}
    dict for {name declaration} $declared {
        lassign $declaration direction high low
        if {$high eq ""} {
            lappend lines "  $direction $name;"
        } else {
            lappend lines "  $direction \[$high:$low\] $name;"
        }
        lappend connections "    .$name\($name\)"
    }
    lappend lines "  $cell u_view ("
    lappend lines "[join $connections ,\n]);"
    lappend lines "endmodule"
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
}

# SESSION STEPS
proc read_libraries {corner extra} {
    global vts macros
    set libraries {}
    foreach vt $vts {
        lappend libraries {*}[kit_liberty $vt $corner]
    }
    foreach macro $macros {
        lappend libraries [kit_macro_liberty $macro]
    }
    lappend libraries {*}$extra
    foreach library $libraries {
        need_file $library Liberty
    }
    # The kit warns on every output-pin timing group, and fakeram has one view for
    # all corners
    suppress_msg 1212 1140
    foreach library $libraries {
        if {[catch {read_liberty $library} message]} {
            fail "$library did not read: $message"
        }
    }

    # A block's view with an early twin (view_margin.tcl) gives the early
    # clock-to-output from that twin, read as the -min library.
    foreach library $extra {
        set early [file rootname $library]_min.lib
        if {![file exists $early]} continue
        if {[catch {read_liberty -min $early} message]} {
            fail "$early did not read: $message"
        }
    }
}

# Physical-only cells have no timing view and are the only modules the link may miss
proc link_level {top} {
    sta::redirect_string_begin
    set status [catch {link_design $top} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status || !$message} {
        fail "link of $top failed: $message"
    }
    set faults {}
    foreach line [split $log \n] {
        if {[regexp {module (\S+) not found} $line -> module]} {
            if {![regexp {^(TAPCELL_|FILLER|DECAP)} $module]} { lappend faults $line }
        } elseif {[regexp {^(Warning|Error)} $line]} {
            lappend faults $line
        }
    }
    if {[llength $faults]} {
        fail "link of $top has [llength $faults] faults, first: [lindex $faults 0]"
    }
}

proc read_parasitics {files} {
    foreach {path instance} $files {
        need_file $path SPEF
        sta::redirect_string_begin
        if {$instance eq ""} {
            set status [catch {read_spef $path} message]
        } else {
            set status [catch {read_spef -path $instance $path} message]
        }
        set log [sta::redirect_string_end]
        puts -nonewline $log
        if {$status} {
            fail "$path did not read: $message"
        }
        if {[regexp -line {^(Warning|Error).*$} $log line]} {
            fail "$path: $line"
        }
    }
}

# CONSTRAINTS
# The level's SDC is read as the views are written, with its port budgets left
# out: every port is then timed from 0 against its own clock, without the
# reference pin at the mean arrival. In the view session the queries for cells
# and pins inside the level find nothing, and an exception that loses an object
# list that way is left out rather than widened to every path.
proc read_level_constraints {sdc kind} {
    global port_clocks uncertainty
    set port_clocks {}
    set uncertainty {}
    set ::bounded_ports {}
    set ::clock_tree_built 1
    set ::rim_abstract_view 1
    set strict {get_ports get_clocks get_lib_cells}
    set inner {get_pins get_cells get_nets}
    set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
    set wrapped [concat $strict $inner $exceptions set_input_delay set_output_delay set_clock_uncertainty]
    foreach command $wrapped {
        rename ::$command ::view_check_$command
    }
    foreach query [concat $strict $inner] {
        set loose [expr {$kind eq "view" && $query in $inner}]
        proc ::$query {args} [string map [list QUERY $query LOOSE $loose] {
            set command [list ::view_check_QUERY {*}$args]
            set found [uplevel 1 $command]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                if {!LOOSE} {
                    error "QUERY $args matches nothing"
                }
                puts "view_check: QUERY $args has no object in the view"
            }
            return $found
        }]
    }
    foreach command $exceptions {
        proc ::$command {args} [string map [list COMMAND $command] {
            foreach index [lsearch -all -regexp $args {^-(rise_|fall_)?(from|to|through)$}] {
                set objects [lindex $args [expr {$index + 1}]]
                if {[llength $objects] == 0} {
                    puts "view_check: left out COMMAND $args"
                    return
                }
                if {"COMMAND" in {set_max_delay set_min_delay}} {
                    foreach object $objects {
                        if {[regexp {_p_Port$} $object]} { lappend ::bounded_ports [get_full_name $object] }
                    }
                }
            }
            set command [list ::view_check_COMMAND {*}$args]
            uplevel 1 $command
        }]
    }
    foreach {command direction} {set_input_delay input set_output_delay output} {
        proc ::$command {args} [string map [list DIRECTION $direction] {
            set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
            if {"-clock" ni $args || $clock eq ""} {
                error "a DIRECTION delay without a clock: $args"
            }
            set clock [get_name [get_clocks $clock]]
            foreach port [get_ports [lindex $args end]] {
                set name [get_full_name $port]
                if {![dict exists $::port_clocks $name] || $clock ni [dict get $::port_clocks $name clocks]} {
                    dict lappend ::port_clocks $name clocks $clock
                }
                dict set ::port_clocks $name direction DIRECTION
            }
        }]
    }
    proc ::set_clock_uncertainty {args} {
        set sides {setup hold}
        if {"-setup" in $args && "-hold" ni $args} { set sides setup }
        if {"-hold" in $args && "-setup" ni $args} { set sides hold }
        set words [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
        foreach clock [get_clocks [lindex $words end]] {
            foreach side $sides {
                dict set ::uncertainty [get_name $clock] $side [lindex $words end-1]
            }
        }
        set command [list ::view_check_set_clock_uncertainty {*}$args]
        uplevel 1 $command
    }
    # Every wrapper builds its call as a list first, because the commands parse
    # their caller's text as a list, which {*} is not.
    set status [catch {read_sdc $sdc} message]
    foreach command $wrapped {
        rename ::$command {}
        rename ::view_check_$command ::$command
    }
    if {$status} {
        fail "$sdc: $message\n$::errorInfo"
    }
    set_propagated_clock [all_clocks]
    dict for {port entry} $port_clocks {
        set add {}
        foreach clock [dict get $entry clocks] {
            if {![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
                fail "$sdc gives clock $clock no setup and hold uncertainty"
            }
            set_[dict get $entry direction]_delay 0 -clock $clock {*}$add [get_ports $port]
            set add -add_delay
        }
    }
}

# MEASUREMENT
# Every value is the arc that a Liberty view would hold for the port, from the
# worst slack at the port with its delay at 0 against a clock of its own at the
# clock port:
#   input setup      period - setup uncertainty - setup slack
#   input hold       -(hold slack) - hold uncertainty
#   output late      period - setup uncertainty - setup slack
#   output early     hold slack + hold uncertainty
# The slacks are read from the paths stored at the port, one a transition,
# side and launch clock, because a search for each port's paths takes seconds
# in the flat netlist. A port that set_max_delay or set_min_delay bounds has no
# Liberty form (the view keeps a plain arc and the level above bounds the pin
# itself), so it is listed as bounded and not compared.
proc measure_ports {} {
    global port_clocks uncertainty bounded_ports
    sta::find_requireds
    set rows {}
    dict for {port entry} $port_clocks {
        set direction [dict get $entry direction]
        if {$port in $bounded_ports} {
            foreach clock [dict get $entry clocks] {
                lappend rows [list $port $clock bounded - 0]
            }
            continue
        }
        set vertex [lindex [[sta::find_pin $port] vertices] 0]
        # An input that drives nothing keeps no required time, and reads as 0.
        set edges [$vertex out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {$direction eq "input" && !$loaded} continue
        foreach clock [dict get $entry clocks] {
            set period [get_property [get_clocks $clock] period]
            set setup_margin [dict get $uncertainty $clock setup]
            set hold_margin [dict get $uncertainty $clock hold]
            foreach edge {rise fall} {
                foreach side {max min} {
                    set worst ""
                    set paths [$vertex path_iterator $edge $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set tag [$path tag]
                        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> launch launch_edge]} {
                            fail "path tag at $port not understood: $tag"
                        }
                        if {$launch ne $clock || $launch_edge ne "^"} continue
                        set slack [$path slack]
                        if {abs($slack) > 1.0} continue
                        set slack [sta::time_sta_ui $slack]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                    $paths finish
                    if {$worst eq ""} continue
                    if {$direction eq "input" && $side eq "max"} {
                        set check setup
                        set value [expr {$period - $setup_margin - $worst}]
                    } elseif {$direction eq "input"} {
                        set check hold
                        set value [expr {-$worst - $hold_margin}]
                    } elseif {$side eq "max"} {
                        set check late
                        set value [expr {$period - $setup_margin - $worst}]
                    } else {
                        set check early
                        set value [expr {$worst + $hold_margin}]
                    }
                    lappend rows [list $port $clock $check $edge [format %.2f $value]]
                }
            }
        }
    }
    return $rows
}

# SESSIONS
# own: the level's routed netlist and SPEF, the top with the partition views
# flat: both levels' netlists and SPEF, the top only
# view: the hand-off Liberty in a wrapper of the same ports
proc run_session {kind corner} {
    global level final_dir view_dir partition_dir partitions out_dir
    set start [clock milliseconds]
    set netlist $final_dir/$level.v
    need_file $netlist netlist
    set sdc $::constraints
    need_file $sdc SDC

    switch -- $kind {
        own {
            set extra {}
            if {$level eq "rim_top"} {
                lappend extra $partition_dir/rim_partition_$corner.lib
            }
            read_libraries $corner $extra
            read_verilog $netlist
            link_level $level
            read_parasitics [list $final_dir/$level.$corner.spef {}]
        }
        flat {
            if {$level ne "rim_top"} {
                fail "flat timing is for rim_top only"
            }
            read_libraries $corner {}
            need_file $partition_dir/rim_partition.v "partition netlist"
            read_verilog $partition_dir/rim_partition.v
            read_verilog $netlist
            link_level $level
            set files [list $final_dir/$level.$corner.spef {}]
            foreach instance $partitions {
                if {[llength [get_cells -quiet $instance]] != 1} {
                    fail "$instance is missing after the link"
                }
                lappend files $partition_dir/rim_partition.$corner.spef $instance
            }
            read_parasitics $files
        }
        view {
            set library $view_dir/${level}_$corner.lib
            read_libraries $corner [list $library]
            lassign [netlist_ports $netlist $level] bits declared
            set wrapper $out_dir/sessions/${level}_view_check.v
            write_wrapper $wrapper ${level}_view_check $level $declared
            read_verilog $wrapper
            link_level ${level}_view_check
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {[llength $cell] != 1} {
                fail "$library has no cell $level"
            }
            # The views list the supply ports as plain inputs without arcs, and the
            # netlist leaves them out.
            set pins {}
            foreach pin [get_pins -quiet u_view/*] {
                if {[get_name $pin] ni {VDD VSS}} { lappend pins $pin }
            }
            if {[llength $pins] != [llength $bits]} {
                fail "the view instance has [llength $pins] pins, the netlist [llength $bits] ports"
            }
            foreach bit $bits {
                lassign $bit name direction
                set pin [get_pins -quiet "u_view/$name"]
                if {[llength $pin] != 1} {
                    fail "port $name of the netlist has no pin on the view"
                }
                if {[get_property $pin direction] ne $direction} {
                    fail "port $name is $direction in the netlist and [get_property $pin direction] in the view"
                }
            }
        }
        default {
            fail "unknown session $kind"
        }
    }

    read_level_constraints $sdc $kind
    if {$kind eq "flat"} {
        # The partition's derate of its typical-only RAM views, which the top's
        # constraints do not carry
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
    }
    set rows [measure_ports]
    if {![llength $rows]} {
        fail "no port check found in the $kind session"
    }

    set handle [open $out_dir/sessions/${kind}_$corner.tsv w]
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle
    puts [format "view_check: %s %s, %d values, %.1f s" $kind $corner [llength $rows] \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# SESSION WHEN CALLED BY THE DRIVER
if {[info exists ::env(VIEW_CHECK_SESSION)]} {
    if {[catch {run_session {*}$::env(VIEW_CHECK_SESSION)} message]} {
        fail "$message\n$::errorInfo"
    }
    exit 0
}

# DRIVER
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
}
foreach reference $references {
    if {$reference ni {own flat}} {
        fail "unknown reference $reference"
    }
}
file mkdir $out_dir/sessions
file delete {*}[glob -nocomplain $out_dir/view_check.rpt $out_dir/view_check.tsv $out_dir/sessions/*]
set tool [info nameofexecutable]
if {$tool eq ""} {
    set tool sta
}

proc run {kind corner} {
    global tool threads script out_dir
    set name ${kind}_$corner
    puts "view_check: $::level $kind session at $corner"
    set ::env(VIEW_CHECK_SESSION) [list $kind $corner]
    set status [catch {exec $tool -no_init -no_splash -threads $threads -exit $script >& $out_dir/sessions/$name.log} message]
    unset ::env(VIEW_CHECK_SESSION)
    if {$status || ![file isfile $out_dir/sessions/$name.tsv]} {
        set handle [open $out_dir/sessions/$name.log r]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        puts [join [lrange $lines end-5 end] \n]
        fail "session $name failed, see $out_dir/sessions/$name.log"
    }
    set values {}
    set handle [open $out_dir/sessions/$name.tsv r]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
            close $handle
            fail "$out_dir/sessions/$name.tsv line $number could not be read: $line"
        }
        lassign $fields port clock check edge value
        dict set values [list $port $clock $check $edge] $value
    }
    close $handle
    return $values
}

# COMPARISON
# Optimism is signed so that a positive figure is a view more generous than its
# reference: a smaller setup or hold requirement or late clock-to-output, or a
# larger early clock-to-output.
set sign {setup -1 hold -1 late -1 early 1}
set checks {setup hold late early}
set table {}
set unmatched {}
set bounded {}
foreach corner $corners {
    set view [run view $corner]
    foreach reference $references {
        set expected [run $reference $corner]
        foreach key [lsort -unique [concat [dict keys $view] [dict keys $expected]]] {
            lassign $key port clock check edge
            if {![dict exists $view $key] || ![dict exists $expected $key]} {
                set where [expr {[dict exists $view $key] ? "view only" : "$reference only"}]
                lappend unmatched [list $reference $corner $port $clock $check $edge $where]
                continue
            }
            if {$check eq "bounded"} {
                if {$port ni $bounded} { lappend bounded $port }
                continue
            }
            set view_value [dict get $view $key]
            set reference_value [dict get $expected $key]
            set optimism [expr {[dict get $sign $check] * ($view_value - $reference_value)}]
            regsub {\[\d+\]$} $port {} group
            set entry [list $reference $corner $check $group $clock]
            if {![dict exists $table $entry]} {
                dict set table $entry [dict create worst $optimism port "$port $edge" view $view_value \
                    reference $reference_value ports {} optimistic {}]
            }
            set row [dict get $table $entry]
            if {$optimism > [dict get $row worst]} {
                dict set row worst $optimism
                dict set row port "$port $edge"
                dict set row view $view_value
                dict set row reference $reference_value
            }
            if {$port ni [dict get $row ports]} {
                dict lappend row ports $port
            }
            if {$optimism > $::tolerance_ps && $port ni [dict get $row optimistic]} {
                dict lappend row optimistic $port
            }
            dict set table $entry $row
        }
    }
}

# TSV
set handle [open $out_dir/view_check.tsv w]
puts $handle [join {level reference corner check group clock worst_optimism_ps port view_ps reference_ps ports optimistic_ports} \t]
dict for {entry row} $table {
    puts $handle [join [list $level {*}$entry [format %.1f [dict get $row worst]] [dict get $row port] \
        [dict get $row view] [dict get $row reference] \
        [llength [dict get $row ports]] [llength [dict get $row optimistic]]] \t]
}
foreach item $unmatched {
    lassign $item reference corner port clock check edge where
    puts $handle [join [list $level $reference $corner $check $port $clock "in $where" "$port $edge" {} {} 1 1] \t]
}
close $handle

# REPORT
set lines {}
lappend lines "View check of $level"
lappend lines ""
lappend lines "views        $view_dir/${level}_CORNER.lib"
lappend lines "netlist      $final_dir/$level.v, SPEF $final_dir/$level.CORNER.spef"
if {$level eq "rim_top"} {
    lappend lines "partitions   $partition_dir (views for own, netlist and SPEF for flat)"
}
lappend lines "constraints  $constraints, port delays 0 against each port's clock"
lappend lines ""
lappend lines "Optimism of the view over its reference (ps, positive = view more generous)"
lappend lines [format "%-9s %-6s %-6s %-22s %-5s %9s %8s %8s  %-26s %6s %6s" \
    reference corner check group clock worst view ref "port at worst" ports optim]
set order {}
dict for {entry row} $table {
    lassign $entry reference corner check group clock
    lappend order [list $reference [lsearch $corners $corner] [lsearch $checks $check] $group $clock $entry]
}
foreach item [lsort -index 3 [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 0 $order]]]] {
    set entry [lindex $item end]
    set row [dict get $table $entry]
    lassign $entry reference corner check group clock
    lappend lines [format "%-9s %-6s %-6s %-22s %-5s %9.1f %8.1f %8.1f  %-26s %6d %6d" \
        $reference $corner $check $group $clock [dict get $row worst] [dict get $row view] \
        [dict get $row reference] [dict get $row port] [llength [dict get $row ports]] \
        [llength [dict get $row optimistic]]]
}
if {[llength $bounded]} {
    lappend lines ""
    lappend lines "Bounded by set_max_delay or set_min_delay, not compared: [join $bounded {, }]"
}
if {[llength $unmatched]} {
    lappend lines ""
    lappend lines "Checks found in one session only"
    foreach item $unmatched {
        lappend lines [join $item " "]
    }
}

# VERDICT
set optimistic 0
dict for {entry row} $table {
    incr optimistic [llength [dict get $row optimistic]]
}
lappend lines ""
if {$optimistic || [llength $unmatched]} {
    lappend lines "$optimistic port checks optimistic by more than $tolerance_ps ps, [llength $unmatched] checks in one session only"
    lappend lines "VIEW-CHECK OPTIMISTIC"
} else {
    lappend lines "VIEW-CHECK PASS"
}
set handle [open $out_dir/view_check.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$optimistic || [llength $unmatched] ? 1 : 0}]
