source [file join [file dirname [info script]] lib.tcl]

# Parasitics of a routed database, in a session of its own. The extraction
# rewrites every wire in order and drops the router's patches, so a session
# that routes again afterwards must not run it.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
