# ============================================================================
# route.tcl : dpoa_adapter routing settings of speed grade 1250
# ============================================================================

source flow/dpoa_adapter/route.tcl

# repair_design on global routes put a BUFx16f on a register file's write
# data at the partition's north-east corner, where its own legalization
# found no site (DPL-0036, run g1250-2), so the grade repairs with BUFx12f
# and smaller
lappend dont_use_cells BUFx16f*
