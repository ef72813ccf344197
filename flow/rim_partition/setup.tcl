set design rim_partition

# SYNTHESIS
set vt_list {LVT SLVT}                     ;# the first gives flops, ties and clock buffers
set extra_vts {RVT}                        ;# the clock gate the RTL instantiates
set clock_period_ps 1000
set black_boxes {}
set kit_macros {fakeram_256x64}
set referenced_macros {}
set hard_macros {}

# FLOORPLAN
set utilisation 0.53                       ;# cells, spares, taps and macros over the core
set aspect 1.2                             ;# width over height, from the top's 2.4:1 die
set spare_share 0.037                      ;# of cell area at insertion
set macro_orientations {R0}
set macro_halo 2.0
set macro_channel 9.0                      ;# west of each macro, for its pin buffers
set route_layers {M1 M5}
set signal_layers {M2 M5}
set clock_layers {M4 M5}

# CONSTRAINTS
set unstitched_ports {}

# SCAN
# Chains of each clock, by scan port number
set scan_chains {clk {0 1 2 3}}
set partition_chains {}

# PLACEMENT
set place_density 0.62
set spare_tile 20.0
set spare_dense_modules {rim_delay_track rim_recon_sub}
set spare_clocks {clk}
