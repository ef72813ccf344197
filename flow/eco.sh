#!/bin/sh
# ECO STAGE DRIVER
# Runs the ECO stage's OpenROAD sessions one after another, so that only one
# holds the design at a time. Each session names the next in
# $BUILD_DIR/10_eco.next as its last act (eco_next in flow/eco_common.tcl):
#   round N      flow/eco.tcl, round N (log 10_eco.log, 10_eco.roundN.log)
#   route N A    flow/eco_route.tcl, round N's detailed route, attempt A
#   trim N       flow/eco_trim.tcl, hold trim of the last round N's database
#   done         10_eco.odb is written and the stage has ended
# A session that fails, or ends without naming the next, fails the stage.
# Environment: BLOCK, BUILD_DIR, KIT_LIB_DIR, PARTITION_VIEW_DIR, THREADS.
set -e
flow=$(dirname "$0")
next=$BUILD_DIR/10_eco.next
step="round 1"
sessions=0
while [ "$step" != done ]; do
    sessions=$((sessions + 1))
    if [ $sessions -gt 16 ]; then
        echo "eco.sh: more than 16 sessions, stopped at: $step" >&2
        exit 1
    fi
    set -- $step
    round=$2
    if [ "$round" = 1 ]; then tag=10_eco; else tag=10_eco.round$round; fi
    case $1 in
        round)
            [ "$round" = 1 ] && log=10_eco.log || log=$tag.log
            script=$flow/eco.tcl
            attempt= ;;
        trim)
            log=$tag.trim.log
            script=$flow/eco_trim.tcl
            attempt= ;;
        route)
            log=$tag.route$3.log
            script=$flow/eco_route.tcl
            attempt=$3 ;;
        *)
            echo "eco.sh: unknown step in $next: $step" >&2
            exit 1 ;;
    esac
    rm -f "$next"
    echo "eco.sh: $step (log $log)"
    ECO_ROUND=$round ECO_ATTEMPT=$attempt openroad -threads "$THREADS" -no_init -no_splash -exit \
        -log "$BUILD_DIR/logs/$log" "$script"
    if [ ! -f "$next" ]; then
        echo "eco.sh: the session of '$step' ended without naming the next" >&2
        exit 1
    fi
    step=$(cat "$next")
done
rm -f "$next"
echo "eco.sh: $sessions sessions"
