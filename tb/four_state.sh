#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FOUR_STATE_DIR:-$root/build/four_state}
design=${DESIGN_JSON:-design.json}
if [ -n "${DESIGN_JSON:-}" ] && [ ! -f "$DESIGN_JSON" ]; then
  echo "four-state: $DESIGN_JSON missing"
  exit 2
fi
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out"
cd "$root"

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "four-state: $tool not found"; exit 2; }
done

# CELL AND MACRO MODELS
# The kit's fakeram model ORs a write into the old word, so a copy replaces the word instead. Its specify
# block does not parse in Icarus and is left out of the copy.
cell_model=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cell_model" || { echo "four-state: $cell_model missing"; exit 2; }
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/endspecify/d' \
  "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v" || { echo "four-state: fakeram write not corrected"; exit 2; }
cat > "$out/blackboxes.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule
EOF

# CONVERSION
# A netlist given as the argument is simulated instead, which is how a deliberately broken copy is shown to fail.
if [ $# -ge 1 ]; then
  netlist=$1
else
  netlist=$out/rim_top.v
  if [ -f "$design" ]; then
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  else
    files="rtl/rim_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rim_pkg.sv$' | sort | tr '\n' ' ')"
  fi
  yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib $out/blackboxes.v
    read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top rim_top $files
    hierarchy -check -top rim_top
    proc
    opt_clean
    write_verilog -noattr $netlist" || { tail -20 "$out/yosys.log"; echo "four-state: conversion failed"; exit 2; }
fi
test -s "$netlist" || { echo "four-state: no netlist $netlist"; exit 2; }

# SIMULATION
iverilog -g2012 -o "$out/sim" -s four_state_tb tb/four_state_tb.sv "$netlist" "$out/fakeram_256x64.v" \
  "$cell_model" > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; echo "four-state: compile failed"; exit 2; }
vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
tail -20 "$out/sim.log"
if grep -qx 'FOUR-STATE PASS' "$out/sim.log" && ! grep -q 'FOUR-STATE FAIL' "$out/sim.log"; then
  exit 0
fi
echo "four-state: a control output is unknown after reset, or the simulation did not finish ($out/sim.log)"
exit 1
