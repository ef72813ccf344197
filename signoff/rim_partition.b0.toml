include = "signoff/rim_partition.limits.toml"
design = "designs/rim_partition.b0.json"

[vars]
a0_build = "build"

# The B0 database and GDS under build/b0 are written by the ECO stage on A0's
# routed database. files.synth is the patched RTL from make b0-synth.
[files]
synth = "build/b0/rim_partition/1_synth.v"
odb = "build/b0/rim_partition/10_eco.odb"
gds = "build/b0/rim_partition/final/rim_partition.gds"

# A0's routed database is the start of the metal-only change. No instance is
# added, removed, moved or resized, so no exception is listed.
[frozen]
start = "$a0_build/rim_partition/10_eco.odb"
keep = ["placement", "base_layers", "pins", "outline", "ports"]
reason = "B0 is a metal-only respin of A0 built from spare cells"

[[mode]]
name = "func"
sdc = ["constraints/rim_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_partition/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Port budgets of the partition. The stream inputs go straight to flops and
# the outputs come from flops, s_tready through one gate with the synchronized
# reset, so the top gets most of the cycle.
[[timing.port]]
name = ["s_tdata*", "s_tvalid", "s_tlast", "s_tuser*"]
modes = ["func"]
input_ns = [0.05, 0.82]

[[timing.port]]
name = ["s_tready", "m_*"]
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = ["ctx_*", "spare_in*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["sts_*", "spare_out*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_tdata*", "s_tvalid", "s_tlast", "s_tuser*"]
modes = ["shift"]
input_ns = [0.05, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the mapped flops after synthesis, and the chains are stitched in layout"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by rim_reset_sync"

[[allow]]
what = "constant_output"
names = ["spare_out[1]", "spare_out[2]", "spare_out[3]"]
reason = "spare outputs left driven low; spare_out[0] carries the saturation flag"

[[allow]]
what = "unread_input"
names = ["spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare inputs left tied low at the top; spare_in[0] carries the saturation flag chain"
