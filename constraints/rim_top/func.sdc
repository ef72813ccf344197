# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Functional mode: scan shift is off and test_mode leaves the clock gates and the
# reset synchronizers to their functional controls.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free and times it, so that the chains get their hold
# repair together with the functional paths. Sign-off holds it off here.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The hand-off views are written without a driver on the clock ports. The level
# that instantiates the view times its own driver into them, and one set here
# would be counted again inside every arc (35 ps on hclk at SS, R18 views).
set driven_inputs [all_inputs]
if {[info exists ::rim_abstract_view]} {
    set driven_inputs [lmap port [all_inputs] {expr {[get_name $port] in {clk hclk} ? [continue] : $port}}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $driven_inputs
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# FFT streams
set_input_delay {*}$core -max 400 [get_ports {fft_tdata* fft_tvalid* fft_tlast* fft_tuser*}]
set_input_delay {*}$core -min 0 [get_ports {fft_tdata* fft_tvalid* fft_tlast* fft_tuser*}]
set_output_delay {*}$core -max 450 [get_ports fft_tready*]
set_output_delay {*}$core -min 0 [get_ports fft_tready*]

# Compressor streams
set_output_delay {*}$core -max 450 [get_ports cmp_*]
set_output_delay {*}$core -min 0 [get_ports cmp_*]

# Beam-weight bus
set_input_delay {*}$core -max 550 [get_ports bw_in_*]
set_input_delay {*}$core -min 0 [get_ports bw_in_*]
set_output_delay {*}$core -max 550 [get_ports bw_out_*]
set_output_delay {*}$core -min 0 [get_ports bw_out_*]

# Frame timing
set_input_delay {*}$core -max 450 [get_ports frame_strobe]
set_input_delay {*}$core -min 0 [get_ports frame_strobe]

# AHB-Lite, with hresetn timed as one of its inputs
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Scan ports: chain 35 is the top's hclk chain, the others run on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[35]}]
# In func, scan_en is 0, every load of a scan_in port is a scan flop's SI pin or
# a partition's scan_in pin (behind port buffers), and every scan_out port is
# driven by one chain's last flop or a partition's scan_out pin: the ports carry
# no functional data. Their setup is timed in shift; here they keep only their
# hold check. The floorplan check proves the structure on each placed and routed
# database.
set_false_path -setup -from [get_ports scan_in*]
# See above: the scan_out ports are read only in shift.
set_false_path -setup -to [get_ports scan_out*]

# Scan enable, in the flow only. It settles within the shift clock's 10 ns, so
# the flow gives it a whole core cycle and no more, and it only changes between
# shift and capture with the clocks held, so it has no hold check.
if {[info exists ::flow_scan_free]} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$fabric -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# RESET
# rst_n is asynchronous and only reaches the reset synchronizers, so it is
# bounded rather than timed against clk, and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# hclk to clk: the configuration holding register and the status clear mask are
# held stable while the synchronized request qualifies them, and the request
# levels enter two-flop synchronizers. A bound of 1.0 ns, one functional clk
# period, keeps each word inside a single capture window, and the hold check does
# not apply.
set fabric_to_core [get_cells {u_cfg_cdc/hold_cfg* u_cfg_cdc/hold_flush* u_cfg_cdc/request* u_sts_cdc/clear_request* u_sts_cdc/clear_mask*}]
set_max_delay 1000 -ignore_clock_latency -from $fabric_to_core -to [get_clocks clk]
set_false_path -hold -from $fabric_to_core -to [get_clocks clk]

# clk to hclk: the acknowledge, the synchronized core reset and the sticky event
# levels and clear acknowledge all enter two-flop synchronizers in hclk.
set core_to_fabric [get_cells {u_cfg_cdc/ack* u_reset_sync/stage* u_sts_cdc/sticky* u_sts_cdc/clear_stage*}]
set_max_delay 1000 -ignore_clock_latency -from $core_to_fabric -to [get_clocks hclk]
set_false_path -hold -from $core_to_fabric -to [get_clocks hclk]
