# ============================================================================
# place_detail.tcl : placement repair and legalization
# ============================================================================

source [file dirname [info script]]/session.tcl

open_stage 4_place_global
estimate_parasitics -placement

source $::env(BLOCK_DIR)/eco.tcl

# A few cells that global placement leaves in a short row strip must move
# down past the macros, further than the default of 100 rows
detailed_placement -max_displacement {500 300}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place_detail
save_stage 5_place_detail
