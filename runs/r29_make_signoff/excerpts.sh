#!/usr/bin/env bash
# Writes the excerpts in this folder from R29's build folder and the log of
# its make signoff: ./excerpts.sh BUILD LOG. A configuration whose sign-off
# run is not in LOG gets no file, and the script says so.
set -euo pipefail
build=$1
log=$2
here=$(cd "$(dirname "$0")" && pwd)
clean() { sed -e "s#$build#build#g" -e "s#/var/cache/[a-z0-9_/-]*/##g" -e "s#/work/[a-z0-9]*/#./#g"; }
verdict='^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note: survivor)|^figures|^SIGNOFF'
for config in rim_partition rim_partition.b0 rim_top rim_top.b0; do
    if ! grep -a -q "^signoff .*: $config (block" "$log"; then
        echo "excerpts.sh: no sign-off run of $config in $log"
        continue
    fi
    {
        echo "# sed -n '/^signoff .*: $config (block/,/^SIGNOFF .* $config /p' LOG | grep -E '$verdict'"
        sed -n "/^signoff .*: $config (block/,/^SIGNOFF .* $config /p" "$log" | grep -a -E "$verdict" | clean
    } > "$here/${config#rim_}_signoff.txt"
done
eco_pattern='^eco(:| before| after)|^router violations|^useful skew|^hold buffers moved|^hold trim|^stage time'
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
    } > "$here/${level#rim_}_eco.txt"
done
if [ -f "$build/signoff/rim_partition/ir/VDD.log" ]; then
    {
        echo "# grep Percentage signoff/rim_partition/ir/VDD.log signoff/rim_partition/ir/VSS.log"
        grep -H Percentage "$build/signoff/rim_partition/ir/VDD.log" "$build/signoff/rim_partition/ir/VSS.log" | clean
    } > "$here/partition_ir.txt"
fi
