# ============================================================================
# clock.tcl : clock tree of a placed block
# ============================================================================

source [file dirname [info script]]/session.tcl

open_stage 5_place_detail

source $::env(BLOCK_DIR)/clock.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $out_dir/6_clock.skew.rpt
report_clock_latency -include_internal_latency > $out_dir/6_clock.latency.rpt
report_stage 6_clock
save_stage 6_clock
