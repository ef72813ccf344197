#!/usr/bin/env bash
# Writes the excerpts in this folder from R35's build folder and the logs of
# its sign-off runs: ./excerpts.sh BUILD LOG... A step with nothing in the
# build folder or the logs gets no file, and the script says so.
set -euo pipefail
build=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
clean() { sed -e "s#$build#build#g" -e "s#/var/cache/[a-z0-9_/-]*/##g" -e "s#/work/[a-z0-9]*/#./#g"; }
verdict='^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF'
eco_pattern='^eco(:| before| after)|^router violations|^useful skew|^hold trim|^stage time'

# SIGN-OFF RUNS
for log in "$@"; do
    config=$(grep -a -m1 -o -E '^signoff [^:]*: [a-z_.0-9]+ \(block' "$log" | sed -E 's/^signoff [^:]*: ([a-z_.0-9]+) .*/\1/' || true)
    if [ -z "$config" ]; then
        echo "excerpts.sh: no sign-off run in $log"
        continue
    fi
    {
        echo "# sed -n '/^signoff .*: $config (block/,/^SIGNOFF .* $config[: ]/p' LOG | grep -E '$verdict'"
        sed -n "/^signoff .*: $config (block/,/^SIGNOFF .* $config[: ]/p" "$log" | grep -a -E "$verdict" | clean
    } > "$here/${config}_signoff.txt"
done

# FLOORPLAN AND ECO OF THE TOP
if [ -f "$build/rim_top/logs/2_floorplan.log" ]; then
    {
        echo "# grep -E '^partition|MPL-0035' rim_top/logs/2_floorplan.log"
        grep -E '^partition|MPL-0035' "$build/rim_top/logs/2_floorplan.log" | clean
    } > "$here/top_floorplan.txt"
else
    echo "excerpts.sh: no floorplan log of rim_top"
fi
logs=$(ls "$build/rim_top/logs/10_eco.log" "$build"/rim_top/logs/10_eco.round[0-9].log \
    "$build"/rim_top/logs/10_eco.round[0-9].trim.log 2>/dev/null || true)
if [ -n "$logs" ]; then
    {
        echo "# grep -h -E '$eco_pattern' $(echo $logs | clean)"
        grep -h -E "$eco_pattern" $logs | grep -v '^hold buffer .* moved' | clean
    } > "$here/top_eco.txt"
else
    echo "excerpts.sh: no ECO log of rim_top"
fi

# OWN SCRIPTS
# The last two lines of each own script's log, as make own-checks prints them.
{
    for level in rim_partition rim_top; do
        for check in slvt_share utilisation spare_share check_floorplan b0_hooks; do
            log=$build/$level/reports/$check.routed.log
            if [ -f "$log" ]; then tail -n 2 "$log" | sed "s/^/$level $check: /"; fi
        done
        log=$build/$level/reports/clock_report.log
        if [ -f "$log" ]; then grep -E '^(clk|hclk) |^clock-pin|^port-register|^FAIL' "$log" | sed "s/^/$level clock: /"; fi
        log=$build/$level/reports/scan_shift.log
        if [ -f "$log" ]; then grep -E '^SCAN-SHIFT' "$log" | sed "s/^/$level scan shift: /"; fi
        log=$build/$level/reports/view_check.log
        if [ -f "$log" ]; then grep -E '^VIEW-CHECK' "$log" | sed "s/^/$level view check: /"; fi
    done
    for log in "$build/rim_top/reports/four_state.log" "$build/b0/rim_top/reports/four_state.log"; do
        if [ -f "$log" ]; then grep -E '^FOUR-STATE' "$log" | sed "s#^#$(echo $log | clean): #"; fi
    done
    for log in "$build/rim_top/reports/flat_timing.log" "$build/b0/rim_top/reports/flat_timing.log"; do
        if [ -f "$log" ]; then grep -E '^FLAT-TIMING' "$log" | sed "s#^#$(echo $log | clean): #"; fi
    done
    for log in "$build/rim_top/reports/ir_sum.log" "$build/b0/rim_top/reports/ir_sum.log"; do
        if [ -f "$log" ]; then sed "s#^#$(echo $log | clean): #" "$log"; fi
    done
    for level in rim_partition rim_top; do
        log=$build/b0/$level/reports/base_layer_xor.log
        if [ -f "$log" ]; then tail -n 1 "$log" | sed "s/^/B0 $level base-layer XOR: /"; fi
        log=$build/b0/$level/reports/spare_map.log
        if [ -f "$log" ]; then tail -n 1 "$log" | sed "s/^/B0 $level spares: /"; fi
        log=$build/b0/$level/reports/scan_shift.log
        if [ -f "$log" ]; then grep -E '^SCAN-SHIFT' "$log" | sed "s/^/B0 $level scan shift: /"; fi
    done
} | clean > "$here/own_scripts.txt"
[ -s "$here/own_scripts.txt" ] || { echo "excerpts.sh: no own script log"; rm "$here/own_scripts.txt"; }
