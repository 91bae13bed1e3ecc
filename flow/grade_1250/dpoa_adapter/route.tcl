# ============================================================================
# route.tcl : dpoa_adapter routing settings of speed grade 1250
# ============================================================================

source flow/dpoa_adapter/route.tcl

# repair_design on global routes put a BUFx16f on a register file's write
# data at the partition's north-east corner, where its own legalization
# found no site (DPL-0036, run g1250-2), so the grade repairs with BUFx12f
# and smaller
lappend dont_use_cells BUFx16f*

# Setup repair on the extracted wires stopped at its first move with
# RSZ-0074 (no tree from the global routes of a net of 8 pins, run g1250-5)
# while setup stood at +18.5 ps. The grade repairs setup there only below
# 15 ps, and hold as before.
set eco_setup_margin 15
