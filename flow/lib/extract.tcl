# ============================================================================
# extract.tcl : parasitics of a routed database in a session of its own
# ============================================================================

source [file dirname [info script]]/session.tcl

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
