# CHANNELS
# The top's own cells sit in the channels and the die margin: M1 rails, and M5
# straps that stop at the partitions. The M5 pitch is half the partition's, so
# that a channel cell's rail reaches a strap within 0.75 um (R15).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.488 -offset 1.5
add_pdn_connect -grid core -layers {M1 M5}

# MESH
# M6 and M7 straps over everything, under an M8/M9 mesh whose M9 straps are
# the pins the bumps feed. M8 and M9 carry nothing else, so they take their
# widest straps at the spacing that the deck asks of wide metal. Cut pitches
# keep the V6 and V8 arrays at the deck's spacing.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 4.0
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition draws its 27 mW through its M5 pins, so its M6 straps come at
# twice the channel's density: a V5 landing every 2.7 um along each pin.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rim_partition \
    -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
