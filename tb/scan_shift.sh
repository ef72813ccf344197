#!/bin/sh
set -eu

usage() {
  echo "usage: tb/scan_shift.sh rim_partition|rim_top [--broken] [--report FILE] [NETLIST...]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
simulator=${SIMULATOR:-verilator}
threads=${THREADS:-3}
seed=${SEED:-7}
cd "$root"

# ARGUMENTS
[ $# -ge 1 ] || usage
case $1 in
  rim_partition|partition) level=rim_partition ;;
  rim_top|top)             level=rim_top ;;
  *)                       usage ;;
esac
shift
broken=0
report=""
netlists=""
while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=1 ;;
    --report) [ $# -ge 2 ] || usage; report=$2; shift ;;
    -*)       usage ;;
    *)        netlists="$netlists $1" ;;
  esac
  shift
done
if [ -z "$netlists" ]; then
  netlists=build/$level/final/$level.v
  [ $level = rim_top ] && netlists="$netlists build/rim_partition/final/rim_partition.v"
fi
set -- $netlists
first=$1
[ -n "$report" ] || report=$(dirname "$first")/reports/scan_chains.tsv
[ -f "$report" ] || report=build/$level/reports/scan_chains.tsv

out=${SCAN_SHIFT_DIR:-$root/build/scan_shift}/$level
[ $broken = 1 ] && out=${out}_broken
rm -rf "$out"
mkdir -p "$out/models" "$out/inputs"

fail() {
  echo "scan-shift: $*"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

case $simulator in
  verilator) tools="python3 verilator" ;;
  icarus)    tools="python3 iverilog vvp" ;;
  *)         fail "SIMULATOR must be verilator or icarus" ;;
esac
for tool in $tools; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# INPUTS
# The flow can rewrite a netlist while this runs, so every input is read from one copy.
mkdir -p "$out/inputs"
copies=""
for file in "$@"; do
  [ -s "$file" ] || fail "missing input $file"
  copy=$out/inputs/$(echo "$file" | tr / _)
  cp "$file" "$copy"
  copies="$copies $copy"
done
[ -s "$report" ] || fail "missing chain report $report"
cp "$report" "$out/inputs/scan_chains.tsv"
report=$out/inputs/scan_chains.tsv
set -- $copies
first=$1

# CHAIN REPORT AND PORTS
# The report becomes a plain table for the testbench. Every chain of the netlist's scan_in and
# scan_out ports needs exactly one row.
python3 - "$level" "$report" "$first" "$out/chains.txt" <<'EOF' || fail "chain report or netlist ports rejected"
import re, sys

level, report, netlist, table = sys.argv[1:]
errors = []

text = open(netlist).read()
match = re.search(r"^\s*module\s+%s\b.*?^\s*endmodule" % level, text, re.S | re.M)
if not match:
    sys.exit("scan-shift: module %s not found in %s" % (level, netlist))
ports = {}
for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(0), re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, int(msb) - int(lsb) + 1 if msb else 1)

required = {"clk": "input", "rst_n": "input", "scan_en": "input", "test_mode": "input",
            "scan_in": "input", "scan_out": "output"}
if level == "rim_top":
    required.update({"hclk": "input", "hresetn": "input"})
for name, direction in sorted(required.items()):
    if name not in ports:
        errors.append("port %s missing in %s" % (name, netlist))
    elif ports[name][0] != direction:
        errors.append("port %s is %s, expected %s" % (name, ports[name][0], direction))
width = ports.get("scan_in", (None, 0))[1]
if "scan_out" in ports and ports["scan_out"][1] != width:
    errors.append("scan_in has %d bits but scan_out has %d" % (width, ports["scan_out"][1]))
expected_width = 36 if level == "rim_top" else 4
if width and width != expected_width:
    errors.append("scan_in has %d bits, %s needs %d" % (width, level, expected_width))

lines = [line.rstrip("\n") for line in open(report) if line.strip()]
if not lines or lines[0].split("\t") != ["chain", "scan_in", "scan_out", "clock", "length"]:
    errors.append("%s: header must be chain, scan_in, scan_out, clock, length (tab separated)" % report)
    lines = lines[:1]
rows = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
        errors.append("%s:%d: malformed row %r" % (report, number, line))
        continue
    chain, length = int(fields[0]), int(fields[4])
    if chain in rows:
        errors.append("%s:%d: chain %d listed twice" % (report, number, chain))
    if fields[1] != "scan_in[%d]" % chain or fields[2] != "scan_out[%d]" % chain:
        errors.append("%s:%d: chain %d connects %s to %s" % (report, number, chain, fields[1], fields[2]))
    if fields[3] not in ("clk", "hclk"):
        errors.append("%s:%d: chain %d on unknown clock %s" % (report, number, chain, fields[3]))
    if length < 1:
        errors.append("%s:%d: chain %d has no flops" % (report, number, chain))
    if chain >= expected_width:
        errors.append("%s:%d: chain %d beyond scan_in[%d:0]" % (report, number, chain, expected_width - 1))
    rows[chain] = (length, fields[3])
for chain in range(expected_width):
    if chain not in rows:
        errors.append("%s: no row for chain %d" % (report, chain))

for error in errors:
    print("scan-shift: " + error)
if errors:
    sys.exit(1)
with open(table, "w") as handle:
    for chain in sorted(rows):
        handle.write("%d %d %d\n" % (chain, rows[chain][0], rows[chain][1] == "hclk"))
EOF
chains=$(wc -l < "$out/chains.txt")

# BROKEN COPY
# The self-test cuts one chain in the middle of the level's own netlist by tying the SI pin of a
# scan flop to zero. The check passes only when the simulation rejects this copy.
if [ $broken = 1 ]; then
  shift
  python3 - "$first" "$out/$(basename "$first")" <<'EOF' || fail "could not cut a chain in $first"
import re, sys

source, target = sys.argv[1:]
text = open(source).read()
flops = [match for match in re.finditer(r"\bSDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
         if re.search(r"\.SI\(\s*[^)\s']+\s*\)", match.group(2))]
if not flops:
    sys.exit("scan-shift: no scan flop with a connected SI pin")
flop = flops[len(flops) // 2]
pins = re.sub(r"\.SI\(\s*([^)]+?)\s*\)", ".SI(1'b0)", flop.group(2), count=1)
net = re.search(r"\.SI\(\s*([^)]+?)\s*\)", flop.group(2)).group(1)
open(target, "w").write(text[:flop.start(2)] + pins + text[flop.end(2):])
print("scan-shift: SI of %s (net %s) tied to 1'b0, flop %d of %d" % (flop.group(1), net, len(flops) // 2, len(flops)))
EOF
  set -- "$out/$(basename "$first")" "$@"
fi

# CELL AND MACRO MODELS
# The kit ships RVT models only. The netlists use the L and SL flavours, which have the same
# function, so each model file is also compiled under those names. The macro's specify block is
# left out because Icarus cannot parse it.
# Verilator evaluates the kit's sequential primitives in place, so a flop can see the new value of
# the flop ahead of it on the same edge and a chain shifts two bits at once. The sequential cells
# are therefore modelled here with nonblocking assignments.
seq=$out/models/seq_cells.v
echo '`timescale 1ns/1ps' > "$seq"
for size in 1 2 3 4; do
  cat >> "$seq" <<EOF
module SDFHx${size}_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFLx${size}_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
done
for size in 1 2 3; do
  cat >> "$seq" <<EOF
module DFFHQNx${size}_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFLQNx${size}_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
module DHLx${size}_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (CLK) Q <= D;
endmodule
module DLLx${size}_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= D;
endmodule
EOF
done
for size in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
  cat >> "$seq" <<EOF
module ICGx${size}_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
cat >> "$seq" <<'EOF'
module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule
module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
EOF

for file in "$kit"/stdcell/asap7sc7p5t_AO_RVT_*.v "$kit"/stdcell/asap7sc7p5t_INVBUF_RVT_*.v \
            "$kit"/stdcell/asap7sc7p5t_OA_RVT_*.v "$kit"/stdcell/asap7sc7p5t_SIMPLE_RVT_*.v \
            "$kit"/stdcell/empty.v "$seq"; do
  [ -f "$file" ] || fail "cell model $file missing"
  name=$(basename "$file" .v)
  [ "$file" = "$seq" ] || cp "$file" "$out/models/$name.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$file" > "$out/models/${name}_$flavour.v"
  done
done
sed -e '/^ *specify/,/endspecify/d' "$kit/fakeram_256x64.v" > "$out/models/fakeram_256x64.v"
models=$(ls "$out"/models/*.v)

# COMPILE
define=LEVEL_PARTITION
[ $level = rim_top ] && define=LEVEL_TOP
start=$(date +%s)
if [ $simulator = verilator ]; then
  verilator --binary --timing -j "$threads" --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP -Wno-PINMISSING \
    --top-module scan_shift_tb -GCHAINS="$chains" -D$define \
    -Mdir "$out/obj" -o scan_shift_sim \
    tb/scan_shift_tb.sv "$@" $models > "$out/compile.log" 2>&1 ||
    { grep -m 20 '%Error' "$out/compile.log"; fail "compile failed ($out/compile.log)"; }
  run="$out/obj/scan_shift_sim +verilator+rand+reset+2 +verilator+seed+$seed"
else
  iverilog -g2012 -s scan_shift_tb -Pscan_shift_tb.CHAINS="$chains" -D$define -o "$out/scan_shift_sim" \
    tb/scan_shift_tb.sv "$@" $models > "$out/compile.log" 2>&1 ||
    { head -20 "$out/compile.log"; fail "compile failed ($out/compile.log)"; }
  run="vvp -n $out/scan_shift_sim"
fi
echo "scan-shift: compiled $level with $simulator in $(( $(date +%s) - start )) s"

# SIMULATION
start=$(date +%s)
timeout 1800 $run +chains="$out/chains.txt" +seed=$seed > "$out/sim.log" 2>&1 || true
echo "scan-shift: simulated in $(( $(date +%s) - start )) s"
grep -E '^(scan-shift:|chain [0-9])' "$out/sim.log" || true
verdict=$(grep -E '^SCAN-SHIFT (PASS|FAIL)$' "$out/sim.log" | tail -1)

if [ $broken = 1 ]; then
  if [ "$verdict" = "SCAN-SHIFT FAIL" ] && grep -qE '^chain [0-9]+ .* FAIL$' "$out/sim.log" &&
     ! grep -q '^scan-shift:' "$out/sim.log"; then
    echo "SCAN-SHIFT SELF-TEST PASS: the cut chain was rejected"
    exit 0
  fi
  echo "SCAN-SHIFT SELF-TEST FAIL: the cut chain was not rejected ($out/sim.log)"
  exit 1
fi

if [ "$verdict" = "SCAN-SHIFT PASS" ] && [ "$(grep -cE '^chain [0-9]+ .* PASS$' "$out/sim.log")" -eq "$chains" ]; then
  echo "SCAN-SHIFT PASS"
  exit 0
fi
[ -n "$verdict" ] || echo "scan-shift: the simulation did not finish ($out/sim.log)"
echo "SCAN-SHIFT FAIL"
exit 1
