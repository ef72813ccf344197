#!/usr/bin/env bash
# Writes the excerpts in this folder. ./excerpts.sh r29 BUILD LOG takes R29's
# build folder and the log of its make signoff; ./excerpts.sh r30 BUILD LOG...
# takes R30's build folder and the logs of its sign-off runs, one a
# configuration. A configuration or level with no run in the logs gets no
# file, and the script says so.
set -euo pipefail
what=$1
build=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
clean() { sed -e "s#$build#build#g" -e "s#/var/cache/[a-z0-9_/-]*/##g" -e "s#/work/[a-z0-9]*/#./#g"; }
verdict='^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF'
eco_pattern='^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^hold trim|^stage time'

signoff_lines() {
    local config=$1 log=$2 out=$3
    if ! grep -a -q "^signoff .*: $config (block" "$log"; then
        echo "excerpts.sh: no sign-off run of $config in $log"
        return
    fi
    {
        echo "# sed -n '/^signoff .*: $config (block/,/^SIGNOFF .* $config[: ]/p' LOG | grep -E '$verdict'"
        sed -n "/^signoff .*: $config (block/,/^SIGNOFF .* $config[: ]/p" "$log" | grep -a -E "$verdict" | clean
    } > "$out"
}

eco_lines() {
    local level=$1 out=$2 logs
    logs=$(ls "$build/$level/logs/10_eco.log" "$build/$level"/logs/10_eco.round[0-9].log \
        "$build/$level"/logs/10_eco.round[0-9].trim.log 2>/dev/null || true)
    if [ -z "$logs" ]; then
        echo "excerpts.sh: no ECO log of $level"
        return
    fi
    {
        echo "# grep -h -E '$eco_pattern' $(echo $logs | clean)"
        grep -h -E "$eco_pattern" $logs | grep -v '^hold buffer .* moved' | clean
    } > "$out"
}

case $what in
r29)
    log=$1
    for config in rim_partition; do
        signoff_lines $config "$log" "$here/${config#rim_}_signoff.txt"
    done
    eco_lines rim_partition "$here/partition_eco.txt"
    {
        echo "# grep Percentage signoff/rim_partition/ir/VDD.log signoff/rim_partition/ir/VSS.log"
        grep -H Percentage "$build/signoff/rim_partition/ir/VDD.log" "$build/signoff/rim_partition/ir/VSS.log" | clean
    } > "$here/partition_ir.txt"
    ;;
r30)
    for log in "$@"; do
        config=$(grep -a -m1 -o -E '^signoff [^:]*: [a-z_.0-9]+ \(block' "$log" | sed -E 's/^signoff [^:]*: ([a-z_.0-9]+) .*/\1/')
        if [ -z "$config" ]; then
            echo "excerpts.sh: no sign-off run in $log"
            continue
        fi
        signoff_lines "$config" "$log" "$here/r30_${config#rim_}_signoff.txt"
    done
    eco_lines rim_top "$here/r30_top_eco.txt"
    for level in rim_partition rim_top; do
        table=$build/b0/$level/reports/b0_spares.tsv
        if [ ! -f "$table" ]; then
            echo "excerpts.sh: no B0 ECO of $level"
            continue
        fi
        {
            echo "# grep '^b0:' b0/$level/logs/10_eco.log; and b0/$level/reports/b0_spares.tsv"
            grep -h '^b0:' "$build/b0/$level/logs/10_eco.log" | clean
            echo
            cat "$table"
        } > "$here/r30_${level#rim_}_b0_eco.txt"
    done
    ;;
*)
    echo "excerpts.sh: unknown run $what" >&2
    exit 1
    ;;
esac
