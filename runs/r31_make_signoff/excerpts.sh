#!/usr/bin/env bash
# Writes the excerpts in this folder from one run's build folder and the logs
# of its sign-off runs: ./excerpts.sh r31 BUILD LOG... or ./excerpts.sh r34
# BUILD LOG..., each file named after the run. A level, configuration or
# stepping with nothing in the build folder or the logs gets no file, and the
# script says so.
set -euo pipefail
run=$1
build=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
clean() { sed -e "s#$build#build#g" -e "s#/var/cache/[a-z0-9_/-]*/##g" -e "s#/work/[a-z0-9]*/#./#g"; }
verdict='^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF'
eco_pattern='^eco(:| before| after)|^router violations|^useful skew|^clock buffers apart|^clock nodes to stacks|^hold buffers moved|^hold trim|^stage time'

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
    } > "$here/${run}_${config#rim_}_signoff.txt"
done

# ECO ROUNDS
for level in rim_partition rim_top; do
    logs=$(ls "$build/$level/logs/10_eco.log" "$build/$level"/logs/10_eco.round[0-9].log \
        "$build/$level"/logs/10_eco.round[0-9].trim.log 2>/dev/null || true)
    if [ -z "$logs" ]; then
        echo "excerpts.sh: no ECO log of $level"
        continue
    fi
    {
        echo "# grep -h -E '$eco_pattern' $(echo $logs | clean)"
        grep -h -E "$eco_pattern" $logs | grep -v '^hold buffer .* moved' | clean
    } > "$here/${run}_${level#rim_}_eco.txt"
done

# B0 ECO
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
    } > "$here/${run}_${level#rim_}_b0_eco.txt"
done

# STATIC IR DROP
for config in rim_partition rim_top; do
    ir=$build/signoff/$config/ir
    if [ ! -f "$ir/VDD.log" ]; then
        echo "excerpts.sh: no IR run of $config"
        continue
    fi
    {
        echo "# grep Percentage signoff/$config/ir/VDD.log signoff/$config/ir/VSS.log"
        grep -H Percentage "$ir/VDD.log" "$ir/VSS.log" | clean
    } > "$here/${run}_${config#rim_}_ir.txt"
done

# R34'S CHECKS
checks=$build/signoff/r34_checks
if [ -f "$checks/ir/VDD.log" ]; then
    {
        echo "# grep Percentage signoff/r34_checks/ir/VDD.log signoff/r34_checks/ir/VSS.log"
        grep -H Percentage "$checks/ir/VDD.log" "$checks/ir/VSS.log" | clean
    } > "$here/${run}_partition_checks_ir.txt"
else
    echo "excerpts.sh: no IR run in $checks"
fi
