#!/usr/bin/env bash
# Writes the excerpts in this folder from a build folder and the log of its
# run: ./excerpts.sh r24 BUILD LOG (R24's make signoff), ./excerpts.sh r25 BUILD
# [LOG] (the third attempt of R25's partition ECO, in its own clone, and the
# log of its sign-off run), ./excerpts.sh
# r25b DIR (the logs of the second attempt, copied to DIR before the third
# wrote over them) and ./excerpts.sh r25a ROUND2_LOG (the second round of the
# first attempt, copied likewise; its first round's log is lost);
# ./excerpts.sh r27 BUILD (the fourth round of R27's trial); ./excerpts.sh
# r28 BUILD (R28's trial, stopped in its second round).
set -euo pipefail
what=$1
build=$2
log=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
clean() { sed -e "s#$build#build#g" -e "s#/var/cache/[a-z0-9_/-]*/##g" -e "s#/work/[a-z0-9]*/#./#g"; }
eco_lines() { grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^stage time' "$@"; }

case $what in
r24)
    for config in rim_partition rim_partition.b0; do
        {
            echo "# sed -n '/^signoff .*: $config (block/,/^SIGNOFF .* $config /p' LOG | grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF'"
            sed -n "/^signoff .*: $config (block/,/^SIGNOFF .* $config /p" "$log" \
                | grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF' | clean
        } > "$here/${config#rim_}_signoff.txt"
    done
    {
        echo "# grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^stage time' rim_partition/logs/10_eco.log rim_partition/logs/10_eco.round2.log"
        eco_lines "$build/rim_partition/logs/10_eco.log" "$build/rim_partition/logs/10_eco.round2.log" | clean
    } > "$here/partition_eco.txt"
    {
        echo "# sed -n '35,110p' signoff/rim_partition/timing/func/SS/setup.rpt (the worst setup path at sign-off)"
        sed -n '35,110p' "$build/signoff/rim_partition/timing/func/SS/setup.rpt" | clean
    } > "$here/partition_setup.txt"
    {
        echo "# grep Percentage signoff/rim_partition/ir/VDD.log signoff/rim_partition/ir/VSS.log; and the worst 8 rows of signoff/rim_partition/ir/VDD.voltage.csv"
        grep -H Percentage "$build/signoff/rim_partition/ir/VDD.log" "$build/signoff/rim_partition/ir/VSS.log" | clean
        echo
        head -1 "$build/signoff/rim_partition/ir/VDD.voltage.csv"
        tail -n +2 "$build/signoff/rim_partition/ir/VDD.voltage.csv" | sort -t, -k6,6g | sed -n 1,8p
    } > "$here/partition_ir.txt"
    {
        echo "# grep -E '^rail end|^clock buffers' rim_partition/logs/7_cts.log"
        grep -E '^rail end|^clock buffers' "$build/rim_partition/logs/7_cts.log" | clean
    } > "$here/partition_rail_ends.txt"
    ;;
r25)
    {
        echo "# grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^stage time' rim_partition/logs/10_eco.log rim_partition/logs/10_eco.round2.log rim_partition/logs/10_eco.round3.log"
        eco_lines "$build/rim_partition/logs/10_eco.log" "$build/rim_partition/logs/10_eco.round2.log" \
            "$build/rim_partition/logs/10_eco.round3.log" | clean
        echo
        echo "# the worst hold path after round 3 (report_checks -path_delay min -corner FF in 10_eco.round3.log)"
        n=$(grep -n "eco after: worst setup" "$build/rim_partition/logs/10_eco.round3.log" | cut -d: -f1)
        awk -v n="$n" 'NR>n && /Path Type: min/{f=1} f&&NR>n{print} /slack \(/&&f{exit}' \
            "$build/rim_partition/logs/10_eco.round3.log" | grep -v '^$' | clean
    } > "$here/r25_partition_eco.txt"
    if [ -n "$log" ]; then
        {
            echo "# grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF' LOG (signoff run signoff/rim_partition.toml)"
            grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF' "$log" | clean
            echo
            echo "# grep Percentage signoff/rim_partition/ir/VDD.log signoff/rim_partition/ir/VSS.log"
            grep -H Percentage "$build/signoff/rim_partition/ir/VDD.log" "$build/signoff/rim_partition/ir/VSS.log" | clean
        } > "$here/r25_partition_signoff.txt"
    fi
    ;;
r27)
    {
        echo "# grep -h -E '^eco(:| before| after)|^router violations|^hold buffers moved|^stage time' rim_partition/logs/10_eco.round4.log (R27, the fourth round)"
        grep -h -E '^eco(:| before| after)|^router violations|^hold buffers moved|^stage time' \
            "$build/rim_partition/logs/10_eco.round4.log" | clean
    } > "$here/r27_partition_eco_round4.txt"
    ;;
r28)
    {
        echo "# grep -h -E '^eco(:| before| after)|^router violations|^hold buffers moved|^hold repair|^stage time' rim_partition/logs/10_eco.log rim_partition/logs/10_eco.round2.log (R28, stopped in round 2)"
        grep -h -E '^eco(:| before| after)|^router violations|^hold buffers moved|^hold repair|^stage time' \
            "$build/rim_partition/logs/10_eco.log" "$build/rim_partition/logs/10_eco.round2.log" | clean
    } > "$here/r28_partition_eco.txt"
    ;;
r25b)
    {
        echo "# grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^stage time' 10_eco.log 10_eco.round2.log (second attempt)"
        eco_lines "$build/10_eco.log" "$build/10_eco.round2.log" | clean
    } > "$here/r25b_partition_eco.txt"
    ;;
r25a)
    {
        echo "# grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^stage time' rim_partition/logs/10_eco.round2.log (first attempt)"
        eco_lines "$build" | clean
    } > "$here/r25a_partition_eco_round2.txt"
    ;;
*)
    echo "excerpts.sh: r24, r25, r25b, r25a, r27 or r28" >&2
    exit 1
    ;;
esac
