include = ["signoff/rim_top.limits.toml", "signoff/rim_top.bumps.toml"]
design = "designs/rim_top.b0.json"

# The B0 databases, views and GDS under build/b0 are written by the ECO stage
# on A0's routed databases. files.synth is the patched RTL from make b0-synth.
[vars]
partition_views = "final"
top_stage = "10_eco"
a0_build = "build"

# The ECO's flops keep their spare names, which depend on A0's placement. make
# b0-signoff passes them from the ECO's table (reports/b0_spares.tsv), and
# these defaults match no cell, so that a run without them fails.
b0_sticky_16 = "b0_sticky_16_not_given"
b0_level_meta_16 = "b0_level_meta_16_not_given"
b0_level_seen_16 = "b0_level_seen_16_not_given"
b0_clear_pending_16 = "b0_clear_pending_16_not_given"
b0_clear_mask_16 = "b0_clear_mask_16_not_given"

[files]
synth = "build/b0/rim_top/1_synth.v"
odb = "build/b0/rim_top/$top_stage.odb"
gds = "build/b0/rim_top/final/rim_top.gds"

# A0's routed database is the start of the metal-only change. No instance is
# added, removed, moved or resized, so no exception is listed.
[frozen]
start = "$a0_build/rim_top/10_eco.odb"
keep = ["placement", "base_layers", "pins", "outline", "ports"]
reason = "B0 is a metal-only respin of A0 built from spare cells"

[[mode]]
name = "func"
sdc = ["constraints/rim_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The top is laid out with a copy of the partition's abstract without its M5
# obstruction, which routing blockages of the top's own replace, so that the
# global router keeps M6 whole over the partitions. That copy is the view the
# layout was made with.
[[macro]]
name = "rim_partition"
lef = "build/b0/rim_top/rim_partition.routing.lef"
gds = "build/b0/rim_partition/final/rim_partition.gds"
lib = { slow = "build/b0/rim_partition/$partition_views/rim_partition_SS.lib", typical = "build/b0/rim_partition/$partition_views/rim_partition_TT.lib", fast = "build/b0/rim_partition/$partition_views/rim_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the mapped flops after synthesis, and the chains are stitched in layout"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition synchronizes rst_n with its own rim_reset_sync, which its own level signs off"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func"]
reason = "the scan ports carry no functional data: func gives them a setup false path, and the floorplan check proves on each database that every load of a scan_in port, through buffers, is a scan flop's SI pin or a partition's scan_in pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by rim_reset_sync in the top and in every partition"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.ack", "u_sts_cdc.clear_request", "u_sts_cdc.clear_stage", "u_sts_cdc.sticky", "u_reset_sync.stage"]
reason = "configuration request and acknowledge, status clear handshake, sticky event levels and the synchronized core reset, each into a two-flop rim_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_cfg", "u_cfg_cdc.hold_flush", "u_sts_cdc.clear_mask"]
reason = "the configuration holding register and the status clear mask are held stable while the synchronized request gates their capture"

[[crossing]]
scheme = "synchroniser"
from = ["$b0_sticky_16"]
reason = "the saturation flag's sticky level into its two-flop synchronizer in hclk, as for the other sticky events"

[[crossing]]
scheme = "qualified"
from = ["$b0_clear_mask_16"]
reason = "the flag's clear mask is held stable while the synchronized clear request gates its capture, as for the other mask bits"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has these bits, and the ID register's constant 0x5249_4D00 has them at 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word accesses only, a transfer is started by htrans[1] alone, and no writable register field lies above bit 23"
