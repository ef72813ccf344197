#!/usr/bin/env bash
# Writes the excerpts in this folder from a build folder and the log of its
# run: ./excerpts.sh BUILD LOG [PREFIX] (R22 with no prefix, R23 with r23_)
set -euo pipefail
build=$1
log=$2
prefix=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
clean() { sed -e "s#$build#build#g" -e "s#/work/[a-z0-9]*/#./#g"; }

{
    echo "# sed -n '/^signoff .*: rim_partition (block/,/^SIGNOFF .* rim_partition /p' LOG | grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF'"
    sed -n '/^signoff .*: rim_partition (block/,/^SIGNOFF .* rim_partition /p' "$log" \
        | grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF' | clean
} > "$here/${prefix}partition_signoff.txt"

{
    echo "# grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^stage time' rim_partition/logs/10_eco.log rim_partition/logs/10_eco.round2.log"
    grep -h -E '^eco(:| before| after)|^router violations|^useful skew|^stage time' \
        "$build/rim_partition/logs/10_eco.log" "$build/rim_partition/logs/10_eco.round2.log" | clean
} > "$here/${prefix}partition_eco.txt"

{
    echo "# sed -n '35,110p' signoff/rim_partition/timing/func/SS/setup.rpt (the worst setup path at sign-off)"
    sed -n '35,110p' "$build/signoff/rim_partition/timing/func/SS/setup.rpt" | clean
} > "$here/${prefix}partition_setup.txt"

{
    echo "# head -8 signoff/rim_partition/timing/func/TT/max_slew.rpt; and the worst 8 rows of signoff/rim_partition/ir/VDD.voltage.csv"
    head -8 "$build/signoff/rim_partition/timing/func/TT/max_slew.rpt" | clean
    echo
    head -1 "$build/signoff/rim_partition/ir/VDD.voltage.csv"
    tail -n +2 "$build/signoff/rim_partition/ir/VDD.voltage.csv" | sort -t, -k6,6g | sed -n 1,8p
} > "$here/${prefix}partition_slew_ir.txt"
