include = "signoff/rim_partition.limits.toml"
design = "designs/rim_partition.json"

[files]
synth = "build/rim_partition/1_synth.v"
odb = "build/rim_partition/10_eco.odb"
gds = "build/rim_partition/final/rim_partition.gds"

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
names = ["spare_out"]
reason = "spare outputs, driven low in A0 and kept for the metal-only respin's saturation flag"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs, tied low at the top in A0 and kept for the metal-only respin"
