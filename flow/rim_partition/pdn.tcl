# STANDARD CELLS
# M1 rails under every row and vertical M5 straps, which are also the supply pins
# the top lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M5}

# M4 STRAPS
# Horizontal M4 straps tie the M5 straps together across the rows. They form a
# second grid over the core, repeating the M5 straps, because pdngen reports the
# M1 rails under M4 straps as unrepairable channels when both share one grid.
# Each strap lies midway between two rails (0.135 um from each), so that the
# first grid's M1-to-M5 via stacks on the rails stay clear of it: 52 nm of M4
# to their pads, 63 nm from its own V4 array to theirs. At an offset of 1.83 um
# the VSS strap ended on a VDD rail and touched a via stack's M4 pad there (a
# VDD-VSS short, R8); centred on rails of its own net (1.62 um), its V4 array
# overlapped the stack's at every crossing and broke the V4 spacing rules (848
# markers, R10).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M4 -width 0.12 -spacing 0.15 -pitch 10.8 -offset 1.755
add_pdn_stripe -grid straps -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid straps -layers {M4 M5}

# MACROS
# The M5 straps run on over the estimate macros and land on their M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $kit_macros \
    -orient {R0} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
